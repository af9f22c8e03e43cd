.. ============================================================================
.. r08_signoff_final.rst : full sign-off of the frozen chip
.. ============================================================================

================================
R08 Full sign-off, frozen chip
================================

The full sign-off ran on the layout of commit ``08e33e3`` (six lanes, outline
frozen, GDS with seal ring and fill), in the four modes at the slow, typical
and fast corners, and wrote ``runs/signoff.csv``. It ended SIGNOFF OPEN:
28 checks passed and one is open on the pending list.

The open item was ``routing:top_layer``. The limit's ``top_layer`` key also
counted the 42 chip ports, whose pins lie on the bond pads' TopMetal2 by
construction, so it misstated the specification's rule for a padded chip;
the command applied the key as written. The key has since been taken out of
the limits. The rule itself, signals on Metal1 to Metal5, held on this
layout: ``checks/signal_layers.py`` found 0 of 44,619 routed signal nets
above Metal5. The full
report lines are in ``signoff_final.txt``; a few of them::

    PASS  slack        75 of 75 items passed, 314 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  ir           2 of 2 items passed, 431 s
    OPEN  routing      5 of 6 items passed, 348 s
    SIGNOFF OPEN brubru (not signed off): 28 passed; open: routing

The main figures of the run are given in the following table.

================================== ================================
Figure                             Value
================================== ================================
Setup slack, slow, func/bist/capt. +0.211 ns
Setup slack, slow, shift           +0.554 ns
Hold slack, fast, every mode       +0.055 ns
Hold slack, slow, every mode       +0.122 ns
Virus power                        81.0 mW
Static IR drop, VDD / VSS          0.449% / 0.375% (limit 1.6%)
Utilization (cells, macros)        52.7%
Standard-cell area                 908,334 um2
Synthesized cells                  35,773
DRC and router markers             0 and 0
Clock pin slew at typical          61 ps
================================== ================================

The project's own scripts ran on the same layout: the clock report with
this run's extraction (insertion 1.71 to 2.13 ns and skew 0.41 ns at the
slow corner, 0.74 to 0.90 ns and 0.17 ns at the fast corner, hold buffers
0.71% of cell area), the idle power ratio (13.9%), the scan shift
simulation (four chains of 2,224 to 2,225 flops, 26,691 bits, none wrong),
the four-state reset simulation, the TopMetal2 spacing on the GDS and the
routed signal layers. All passed. The kit's extra DRC rules were not run
(over 10,000 cells, as at a release), and 765 markers where a bond pad
meets its I/O cell inside the kit's pads are not counted by the command.
