.. ============================================================================
.. r09_power_and_ir.rst : idle power ratio and virus IR drop
.. ============================================================================

============================
R09 Idle power and IR drop
============================

1 Idle against tracking
=======================

The project's power check (``make power-ratio``) simulates ``+test=idle``
and ``+test=track`` on the routed netlist, reads the activity with the
extracted parasitics at the typical corner, and compares cell power, pads
left out. The first layout gave 21.2%, against a limit of 15%. The idle
power was split by unit and by instance to find the cause: flops that are
clocked in every cycle while nothing changes.

================================================ ========= ========== =======
Change                                           Idle (mW) Track (mW) Ratio
================================================ ========= ========== =======
first routed layout                              4.462     21.043     21.2%
gated sample path, timebase, stamps and BIST     3.082     19.647     15.7%
detector history as a ring written in place      2.887     19.642     14.7%
capture check moved out of the idle run; new     2.973     19.775     15.0%
layout after the outline freeze
register file's write gates below its command    2.590     18.639     13.9%
gate
================================================ ========= ========== =======

The last row is the layout of the final sign-off run. What still runs at
idle is the clock trunk to the root gates (about 1.3 mW), the sample
capture, FIFO and detector (0.9 mW), the timebase and the ring port. With
the pads counted the ratio is 21.9%; the target is on cell power.

2 Virus IR drop
===============

The sign-off's power check takes the virus window of ``+test=workload``
(``virus_start_ns`` to ``virus_end_ns``, 22.8 us) and adds a write in every
cycle for the four single-port SRAMs, which the virus reaches less often.
The virus then draws 81.0 mW (run R08 of ``runs.rst``, ``power_mw``), and
the static drop, fed at the five supply pads of each rail, is far inside
the limit of 1.6% of 1.2 V at the virus power.

====== ========= ========== ============================
Rail   Worst     Share      Place of the worst drop (um)
====== ========= ========== ============================
VDD    5.39 mV   0.45%      (1281.6, 1357.0), ``ir_vdd.png``
VSS    4.50 mV   0.38%      (1550.4, 1459.1), ``ir_vss.png``
====== ========= ========== ============================

The maps (``checks/ir_map.py`` on the sign-off's pin voltages) show the
drop centred on the lane array, where the root clock gates sit, as the
plan expected. No spot comes near the limit, so no Metal5 strap was added
over the lanes beyond the SRAM stripes: the maps before and after the
hot-spot step are the same map, and no signal track was given up.
