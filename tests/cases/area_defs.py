#!/usr/bin/env python3
# =============================================================================
# area_defs.py: small DEF inputs for the area report
# =============================================================================

# area_defs.py FOLDER
#
# Writes split.def, whose components and connections span several lines and
# carry escaped names, and bad_component.def, the same with one component
# line cut short of its ')'. The kit's sizes give split.def a cell area of
# (16.80 + 3 * 1.92 + 2 * 1.44) * 3.78 = 96.1632 um2 in 6 cells; its filler
# is listed apart.

import os
import sys

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brubru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_1 CoreSite 10080 10080 N DO 100 BY 1 STEP 480 0 ;
"""

COMPONENTS = """COMPONENTS 7 ;
    - u_core.gen_lane\\[0\\].u_corr.acc_q\\[3\\]$_DFF_PN0_ sg13g2_sdfrbpq_1
      + PLACED ( 10080 10080 ) N ;
    - u_core.gen_lane\\[0\\].u_tie sg13g2_tielo + PLACED ( 40000 10080 ) N ;
    - _00012_ sg13g2_nand2_1 + SOURCE TIMING
      + PLACED ( 42000 10080 ) FN
      ;
    - rebuffer7 sg13g2_buf_1 + PLACED ( 45000 10080 ) N ;
    - spare_g1_inv_0_0 sg13g2_inv_1 + SOURCE USER + FIXED ( 50000 10080 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 52000 10080 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 53000 10080 ) N ;
END COMPONENTS
"""

NETS = """NETS 3 ;
    - _00001_ ( u_core.gen_lane\\[0\\].u_tie L_LO ) ( u_core.gen_lane\\[0\\].u_corr.acc_q\\[3\\]$_DFF_PN0_ D )
      ( _00012_ A + SYNTHESIZED ) ( spare_g1_inv_0_0 A ) + USE SIGNAL ;
    - _00002_ ( _00012_ Y ) ( rebuffer7 A ) ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 42500 10500 ) ( 45500 * )
      NEW Metal2 ( 45500 10500 ) Via1_YY ;
    - out ( rebuffer7 X ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
"""

BROKEN = ("    - rebuffer7 sg13g2_buf_1 + PLACED ( 45000 10080 ) N ;",
          "    - rebuffer7 sg13g2_buf_1 + PLACED ( 45000 10080 N ;")


def main(folder):
    os.makedirs(folder, exist_ok=True)
    good = HEAD + COMPONENTS + NETS
    if BROKEN[0] not in good:
        print("area_defs.py: the line to break is not in the case")
        return 1
    with open(os.path.join(folder, "split.def"), "w") as handle:
        handle.write(good)
    with open(os.path.join(folder, "bad_component.def"), "w") as handle:
        handle.write(good.replace(*BROKEN))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: area_defs.py FOLDER")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
