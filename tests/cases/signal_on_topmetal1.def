VERSION 5.8 ;
DESIGN bad_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - low_net ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 9000 * ) ;
    - high_net ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal5 ( 1000 2000 ) ( 9000 * ) TopVia1_EWNS
      NEW TopMetal1 ( 9000 2000 ) ( * 9000 ) ;
END NETS
END DESIGN
