.. ============================================================================
.. placement_regions.rst : unit regions before global placement, not adopted
.. ============================================================================

===============================
Placement regions for the units
===============================

1. Cause
========

The placer places the units on its own. Each lane's registers spread over
most of the core (lane 0 from x 535 to 1814 um after the tree), so every
gated clock subtree is nearly as wide as the core, and the densest
switching is not where the floorplan plan puts it.

2. Fix tried
============

``flow/regions.tcl`` was a ``PRE_GLOBAL_PLACE_TCL`` hook, removed from the
flow folder once the regions were not adopted. It stands at commit
``670e10a``. Synthesis is flat,
so only registers and clock gates keep their module's path (about 8,900 of
44,000 cells). The script gives each unit its named registers, then walks
back through the unnamed logic of their fan-in cones. A cell reached from
one unit joins it, and a cell reached from two stays free, with everything
behind it. Each region is sized from its unit's cell area at a set density,
placed as the floorplan plan lays it out, and made an inclusive region with
one group. The unit areas that the walk found are given in the following
table.

=========================================== ======= ==========
Unit (region)                               Cells   Area (um2)
=========================================== ======= ==========
Each lane (``gen_lane[n].u_lane``)          3,180   68,100
Loop engine                                 9,994   162,200
Dump arbiter                                2,989   61,500
Sample broadcast (spine)                    279     8,300
Sample FIFO and pulse detector              703     21,400
Register file and schedule                  3,179   88,400
Ring port                                   461     9,800
Measurement FIFO and output (writer)        4,179   93,200
Shared or unnamed, left free                3,230   33,600
=========================================== ======= ==========

Three runs were made from one netlist (the synthesis of
``build/place2/base``), each for a stated reason.

* Run 1 fenced every unit as the plan places it, at 0.55 and with 20 um
  channels (the script's defaults).
* Run 2 fenced only the lanes and the engine (``BRUBRU_REGION_UNITS``),
  because run 1 showed that the writer, the arbiter and the register file
  each connect to all six lanes.
* Run 3 also fenced only the lanes and the engine, at 0.70 with 80 um
  channels (``BRUBRU_REGION_DENSITY``, ``BRUBRU_REGION_CHANNEL``), because run
  2's free logic was pushed to the edges of the core and needed room
  between the lanes.

Run 2 was stopped after placement. Runs 1 and 3 went through routing, and
their clock reports were read from the routed layout.

3. Results
==========

The following table compares the flow as it stands (base) with the runs.
Placement figures are from ``3_detailed_place.rpt`` and the placer's log,
routing figures from ``5_global_route.rpt`` and ``5_1_grt.log``, the tree
from ``4_1_cts.log`` and the clock report at the slow corner.

=================================== ========== ========== ========== ==========
Figure                              Base       Run 1      Run 2      Run 3
=================================== ========== ========== ========== ==========
Placer HPWL (um)                    2,173,700  5,149,000  4,169,100  3,467,700
Worst setup slack, placement (ns)   +0.24      -2.33      -0.63      +0.01
Worst setup slack, global route     +0.37      -1.46      not run    -0.33
Edges short of tracks, first routes 561        5,787      not run    1,539
Global route wire length (um)       3,575,600  not read   not run    5,027,300
Clock buffers                       2,154      1,907      not run    1,787
Clock buffer area (um2)             37,200     27,700     not run    23,400
Insertion max, slow (ns)            3.040      4.452      not run    3.057
Skew, slow (ns)                     0.308      1.662      not run    0.555
Hold buffers                        796        735        not run    451
Setup WNS, routed, slow (ns)        +0.343     -1.497     not run    +0.011
Route time, global and detailed (s) 20         265        not run    43
=================================== ========== ========== ========== ==========

Run 1's clock report failed on skew (1.662 ns against 0.6) and on hold. The
worst pair ran from ``u_loop_state1`` to ``u_meas_output.word[15]``, because
the writer's registers had been moved into the north-east corner. In run 3
the lanes' root gates joined their lane groups and were legalized back into
the lanes' corners (lane 0's gate at 948, 1202 um), which undid
``clock_gates.tcl`` and raised the skew. The script now leaves every clock
gate out of the groups. That change was made after the runs and has not been
run.

4. Conclusion
=============

The regions are not adopted, and ``flow/config.mk`` does not call the hook.
The plan's unit placement does not match the netlist. The writer, the dump
arbiter and the register file each exchange 100 to 150 nets with every lane,
so regions that keep the lanes apart leave this hub logic outside all of
them. It is then spread along the channels and the core's edges, which
raised the placer's wire length 1.6 to 2.4 times and cost timing and
routing capacity. The
tree became smaller (17% fewer buffers in run 3, 37% less buffer area), but
no run was as good as the base on setup slack or routing.

The hot spots therefore stay where the base flow puts them. The root clock
gates sit together at (1173 to 1239, 1198 to 1349) um, the mean of the lane
registers is at about (1180, 1210) um, and the engine's registers are
centred at (1179, 815) um but spread over most of the core.

To repeat a run, the script is taken from commit ``670e10a``
(``git show 670e10a:flow/regions.tcl``) into a folder outside the flow and
given on the command line, for example
``PRE_GLOBAL_PLACE_TCL=$PWD/regions.tcl BRUBRU_REGION_UNITS="engine lane0
lane1 lane2 lane3 lane4 lane5"``. Note that the flow's place stamp does not
hash that script, so a change to it alone does not rerun placement.

5. Unchecked
============

* The gate exclusion in the present script has not been run.
* No region was tried that keeps the writer and arbiter among the lanes, such
  as one region for the whole lane array with the hub logic inside it.
* Run 3's placement log was overwritten by a later run without the hook, so
  its placement figures were read before that happened, and its
  ``3_3_place_gp.odb`` is not the run's own. The routed results are.
* No picture was drawn of any run, and no IR map was made.
* Every figure comes from one placer seed.
