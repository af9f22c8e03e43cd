.. ============================================================================
.. r13_compact.rst : release 1.2, the compact die
.. ============================================================================

=================================
R13 Release 1.2, the compact die
=================================

1 Change
========

Release 1.2 is a derivative of release 1.1 in the smallest square outline
that the pad ring allows at a routable density (``doc/spec.rst`` 8.5 and
14): release 1.1's RTL, model and testbench, unchanged, synthesized with
release 1.0's script and laid out again from synthesis, not as an ECO. Its
flow is release 1.0's with the settings of ``flow/compact/`` (outline at 70%
utilization, 20 um keep-outs, the loop-state macros as a facing stack,
placement density 0.72) and the dense fill profile of ``flow/fill.py``. It
builds in ``build/compact`` through ``flow/compact/compact.mk``, which runs
the stages of ``flow/flow.mk`` in a make of their own, so the inputs and
stage stamps of releases 1.0 and 1.1 are unchanged. Its sign-off
configuration is ``signoff/brubru_compact.toml``: the locked limits,
``brubru_common.toml``, the BIST-result crossings that it now shares with
release 1.1 (``brubru_bist_result.toml``), release 1.1's design file and
twelve stuck-bit runs, the same power settings, and the goal
``die_area_um2`` at most 4,515,625.

2 Outline
=========

The compact floorplan script (``flow/compact/floorplan.tcl``) counts release
1.1's synthesized netlist as release 1.0's does, every flop at its scan
flop's size and one tie cell for each further load of a tie net. Its log
lines were::

  floorplan: cells 889502 um2 (tie cells 58591 um2 of it), macros 477871 um2
  floorplan: core side 1398.60 um at 70%, die side 2125 um, die area 4515625 um2
  floorplan: utilization at this side 69.90%

The macro script then reported the cells' share of the core left free by
macros and blockages::

  macros: 1364160 um2 free of macros and blockages, cells 889874 um2 (65.2%)

The floorplan check read 69.94% at the floorplan (it counts every placed
instance, taps included) against the target of 70% within a point.

3 Trials of the loop-state arrangement
======================================

Three arrangements of the facing stack ran to global routing with
``make compact-trial`` (four threads each, side by side, settings in
``BRUBRU_ARRANGEMENT``), from the same synthesis and outline, all with
20 um keep-outs:

* a: stack in the south-west corner, 160 um channel open to placement;
* b: stack in the south-west corner, 100 um channel blocked softly, so that
  the engine lies beside the stack;
* c: stack in the south-east corner, 160 um channel open to placement.

A fourth trial, d, ran after the choice to measure the keep-outs: a's
arrangement with release 1.0's 40 um keep-outs (in the south-east corner
the stack does not fit under the measurement bank with them).

The figures are from each trial's flow logs (``3_4_place_resized.log``,
``4_1_cts.log``, ``5_1_grt.log``) and from ``checks/macro_net_lengths.tcl``
on its ``3_place.odb``.

===================================== ============ ============ ============ ============ ==============
Figure                                a            b            c            d            Release 1.1
===================================== ============ ============ ============ ============ ==============
Cells in the free core                65.2%        67.3%        65.2%        71.0%        45.6%
Setup slack after placement repair    +0.36 ns     -0.22 ns     +0.23 ns     +0.33 ns     -
Setup slack after the tree            +0.19 ns     +0.14 ns     +0.20 ns     +0.42 ns     -
Setup slack at global route           +0.27 ns     +0.25 ns     +0.26 ns     +0.45 ns     -
Global-route wire length              3,432,412 um 3,427,718 um 3,480,285 um 3,423,376 um 3,623,637 um
Overflow after global route           9            22           0            1            0
Loop-state nets, mean, bank 0 / 1     63.2 / 63.0  68.9 / 60.5  58.7 / 54.4  82.7 / 84.8  76.6 / 73.0 um
                                      um           um           um           um
===================================== ============ ============ ============ ============ ==============

The release 1.1 column is the base flow's global route and placement of
the R12 build (its ECO keeps them); its fill is that of the floorplan of
``doc/spec.rst`` 8.4 outside its 40 um keep-outs. All four placed within 5%
of the period (0.376 ns) of closure at the slow corner, b the furthest at
-0.22 ns before the tree. The overflow of a (Metal2 8 edges, Metal4 1) and
of d (Metal2 1 edge) lies at the same place.

Trial a's overflow lies on Metal2 at x = 331 to 367 um, y = 792 to 806 um,
just west of the core edge (362.88 um) at the stack's north-west corner. Its
congestion report names nets of the dump arbiter (``engine_dump``) and of
the engine's reload stages (``s7_reload``, ``s8_reload``), which the router
takes around the stack along the west edge beside the sample capture. Trial
b's softly blocked channel pushed the engine beside the stack, which cost
placed timing and left 22 overflowing edges. Trial c has no overflow, the
shortest and most equal loop-state nets, and timing equal to the others'
within 10 ps at global route, for 1.4% more global-route wire than a. It
is the arrangement chosen (``flow/compact/arrangement.tcl``), and the
outline was frozen at 2,125 um after it.

Trial d confirms the fill that 40 um keep-outs leave, 71.0% of the free
core, above release 1.0's placement density of 0.60. At the compact die's
density of 0.72 it still placed and routed globally, with one overflowing
edge at a's spot, 0.19 ns more setup slack at global route than c and
loop-state nets a third longer. The 20 um keep-outs stand: they are what
the pins need, and they leave the placer a 65% fill.

4 First sign-off and the fill
=============================

The first full run of the chosen arrangement (commit ``45c0599``, work
build, eight threads) reached GDS in 3.5 minutes with no router DRC marker
and +0.25 ns of setup at the flow's final report. Its sign-off ended
SIGNOFF FAIL with 28 checks passed: ``record`` had no row yet for
``brubru-compact``, and ``drc`` failed three density rules::

  fail rule/GFil.g: Min. global GatPoly density [%]: 15.00.
  fail rule/M2.j: Min. global Metal2 density [%]: 35.00.
  fail rule/M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
    800.0 x 800.0 um2 chip area [%]: 25.00 at (1200.00, 1200.00)

Every other check passed. The cause is the outline: the pad ring and its
margin take 57% of the compact die against 52% of the 2,348 um die, and the
cells fill the core more densely, so the standard fill finds less open
ground. ``checks/density_report.py`` read the standard fill of the compact
die (``fill.py`` run again with ``BRUBRU_FILL=standard`` on the same sealed
GDS) and the dense fill that replaced it, as in the following table.

====================================== ======== ======= =======
Figure                                 Standard Dense   Minimum
====================================== ======== ======= =======
GatPoly, global                        14.64%   15.31%  15%
Metal2, global                         34.83%   35.69%  35%
Metal2, sparsest whole 800 um window   24.64%   27.10%  25%
====================================== ======== ======= =======

The sparsest Metal2 window is the one from (800, 800) to (1600, 1600) um,
over the lanes, where Metal2 carries the most wires and their via landings.
The dense profile (commit ``9766adf``) keeps the rules' own 0.42 um between
metal filler and wires, adds four passes of 1 um squares at other offsets,
and widens the GatPoly filler bars from 1.4 to 1.575 um, 0.85 um apart. The
filler width and spacing rules that this works against belong to the kit's
extra rules, which the sign-off does not run at this size, so
``checks/fill_rules.py`` checks them on every die's GDS (commit
``7ae601e``). The standard profile is unchanged: releases 1.0 and 1.1
streamed again gave GDS of the same content (KLayout's layout comparison
against the R12 build's files).

5 Release run
=============

A clean checkout of commit ``7ae601e`` with an empty ``build/`` ran ``make
signoff``: release 1.0, release 1.1 and the compact die, each built from
synthesis (the ECO from release 1.0's routed layout), signed off and
followed by the project's scripts. All three ended SIGNOFF PASS (release
1.0 with 30 checks, release 1.1 with 31, the compact die with 30, each with
the locked limits compared), and every script passed on each layout.
``signoff run signoff/brubru_compact.toml --release`` then passed on the
same build, and ``make compact-views`` wrote the views of section 8. The
level lines and script verdicts are in ``r13_signoff.txt``. ``make signoff``
took 70 minutes, ``--release`` 15 and ``make compact-views`` 1.

The compact die's flow has no global-route overflow (usage 19.0% of the
tracks), no router DRC marker and no antenna violation after repair; in the
work build it reached GDS in 3.4 minutes on eight threads. Its final DEF
(SHA-256 ``aa1494ce...``) equals the work build's, and its sign-off
figures equal those of the work build's ``--record`` run
(``runs/signoff.csv``), which the ``record`` check compared.

The final DEFs of releases 1.0 and 1.1 have the SHA-256 of R12's:

=========== ====================================================================
Release     SHA-256 of ``6_final.def`` (R12 and R13)
=========== ====================================================================
1.0         ``2ae30d643ad0c3cde2be0f49ad760c9070745176c51bdc5bebf498763e4b2743``
1.1         ``303a37799dd5d36e339508448e5bd9aa859d2c4ac13e95ac761f614df2fcc549``
=========== ====================================================================

Their GDS files differ from R12's clean-checkout build in checksum, since
the stream stamps its time, but not in content: ``checks/gds_same.py``
(KLayout's layout comparison) found both pairs the same layout.

6 Compact die against release 1.1
=================================

The sign-off figures of both runs are in the following table (R12 from its
clean-checkout run, R13 from this one).

.. Generated by runs/compare_reports.py from the report.json of R12's and of this
.. run's sign-off (build/signoff/eco and build/signoff/compact of each build)

================================= ================= ================= ==========
Figure                            Release 1.1 (R12) Compact die (R13) Difference
================================= ================= ================= ==========
Die area (um2)                    5,513,104         4,515,625         -997,479
Core area (um2)                   2,629,360         1,955,578         -673,781
Standard-cell area (um2)          911,056           912,525           +1,470
Utilization, cells and macros (%) 52.82             71.10             +18.28
Placed cells                      44,858            44,092            -766
Synthesized cells                 35,664            35,664            +0
Routed wire length (um)           2,776,087         2,604,286         -171,800
Virus power (mW)                  81.05             82.04             +1.00
Clock power in the virus (mW)     11.95             12.75             +0.80
Worst static IR drop (%)          0.449             0.498             +0.049
Setup slack, func, slow (ns)      +0.212            +0.246            +0.035
Setup slack, func, typ (ns)       +3.004            +3.056            +0.052
Setup slack, func, fast (ns)      +3.526            +3.565            +0.039
Hold slack, func, slow (ns)       +0.114            +0.187            +0.073
Hold slack, func, typ (ns)        +0.125            +0.127            +0.002
Hold slack, func, fast (ns)       +0.053            +0.055            +0.001
Setup slack, bist, slow (ns)      +0.212            +0.246            +0.035
Setup slack, bist, typ (ns)       +3.004            +3.056            +0.052
Setup slack, bist, fast (ns)      +3.526            +3.565            +0.039
Hold slack, bist, slow (ns)       +0.114            +0.187            +0.073
Hold slack, bist, typ (ns)        +0.125            +0.127            +0.002
Hold slack, bist, fast (ns)       +0.053            +0.055            +0.001
Setup slack, shift, slow (ns)     +0.551            +1.475            +0.925
Setup slack, shift, typ (ns)      +3.181            +3.769            +0.588
Setup slack, shift, fast (ns)     +4.732            +5.104            +0.371
Hold slack, shift, slow (ns)      +0.114            +0.187            +0.073
Hold slack, shift, typ (ns)       +0.125            +0.127            +0.002
Hold slack, shift, fast (ns)      +0.053            +0.055            +0.001
Setup slack, capture, slow (ns)   +0.212            +0.246            +0.035
Setup slack, capture, typ (ns)    +1.891            +1.831            -0.060
Setup slack, capture, fast (ns)   +2.523            +2.509            -0.014
Hold slack, capture, slow (ns)    +0.114            +0.187            +0.073
Hold slack, capture, typ (ns)     +0.125            +0.127            +0.002
Hold slack, capture, fast (ns)    +0.053            +0.055            +0.001
================================= ================= ================= ==========

The project's scripts gave the figures of the following table.

==================================== ============================== ==============================
Figure                               Release 1.1 (R12)              Compact die (R13)
==================================== ============================== ==============================
Global-route wire length, overflow   3,623,637 um, 0                3,480,285 um, 0
Insertion delay, slow / fast         2.13 / 0.91 ns                 1.97 / 0.86 ns
Skew, slow / fast                    0.42 / 0.17 ns                 0.29 / 0.13 ns
Hold buffers (share of cell area)    0.76%                          1.00% (805 cells)
Idle / tracking cell power           2.604 / 18.660 mW (14.0%)      2.427 / 19.031 mW (12.8%)
Worst IR drop, VDD / VSS             0.449% / 0.375%                0.498% / 0.372%
Scan chains                          2,225, 2,224, 2,224, 2,224;    2,230, 2,230, 2,230, 2,229;
                                     22 flops on none               all 8,919 flops on them
Standard-cell fill of the free core  -                              65.2% at the floorplan
==================================== ============================== ==============================

Setup at the slow corner, where it binds, is better in every mode, by
35 ps in func, bist and capture and by 0.92 ns in shift, and hold at the
slow corner by 73 ps; the worst hold at the fast corner is 1 ps better. The
routed wire is 6.2% shorter. Four figures got worse:

* Virus power, 82.04 against 81.05 mW (+0.99 mW). Clock power accounts for
  0.80 mW of it: the tree builder sized the compact die's tree up, with 678
  ``inv_8`` and 335 ``buf_8`` cells against 571 and 149 in release 1.1
  (2,060 clock cells against 2,031), which also gave the lower insertion
  delay and skew. Sequential, combinational and macro power moved by 0.15
  mW or less.
* The worst VDD drop, 0.498% against 0.449%. The grid keeps its structure
  and pitch, and the same virus current flows into 74% of the core area, so
  each strap carries more. The worst point is a clock buffer of the root
  gate cluster at (1303, 1440) um, the spot that the plan expects; the maps
  slope smoothly toward it with no local hot spot (section 7), and the drop
  is under a third of the 1.6% limit, so no Metal5 strap was added. The
  grid is unchanged, and so is the timing.
* Hold buffers, 1.00% of the cell area against 0.76% (the clock report
  counts the cells named ``hold*`` and every delay cell: 805 against 641).
  By ``checks/hold_buffer_ends.py``, 266 of the 349 chain ends of the
  compact die's 754 ``hold*`` buffers are scan inputs (``SCD``), against 178
  of 238 ends of release 1.1's 603: shift paths between neighbouring flops
  of a chain, which the denser placement makes shorter.
* Capture-mode setup at the typical and fast corners, +1.831 and +2.509 ns
  against +1.891 and +2.523 ns. Both worst paths run from a lockup latch
  (``scan_lockup_0_1``) to the next scan flop of its chain, a half-cycle
  path; the chains, stitched again by location, give that latch a new
  successor (``u_loop_engine.s4_early_late[12]`` against
  ``u_mem_bist.mismatch[6]``). At the slow corner capture mode is 35 ps
  better.

7 IR drop and the grid
======================

The grid of the compact die is release 1.0's script over the smaller core:
the core ring on TopMetal1 and TopMetal2, the TopMetal1 and TopMetal2 mesh
at a 75.6 um pitch with 5 um straps, Metal1 followpins, and Metal5 stripes
over the Metal4 supply pins of every SRAM. The maps ``r13_ir_vdd.png`` and
``r13_ir_vss.png`` (``make compact-ir-maps`` from the sign-off's pin
voltages of this run) show the drop at virus power (82.04 mW):

* VDD: worst 5.980 mV (0.498%) at (1298.9, 1440.2) um, among the root clock
  gates and their buffers, 94,630 pins;
* VSS: worst 4.465 mV (0.372%) at (1178.4, 1330.3) um, 94,624 pins.

Both maps slope smoothly from the south-west toward the core's middle just
north of its center, where the root clock gates sit, with no local peak
beside the gates or the macros. The limit is 1.6%; scaled linearly to 1.25
times the power (``doc/spec.rst`` 10) the worst drop is 0.623%. No Metal5 strap was
added, because no map shows a hot spot, so the grid and the timing are
those of the one run; there is no before-and-after pair.

8 Views
=======

``make compact-views`` wrote the compact die's hand-off views into
``build/views-compact``, with the sign-off's own extraction as SPEF, each
timing view in a session of its own, and the SDC of each mode. Their sizes
(bytes) and SHA-256 are in ``r13_signoff.txt``. The GDS's checksum is that
of this build's stream; KLayout stamps the time into it, so a rebuild of
the same layout gives another checksum.

9 Continuous integration
========================

``make ci`` now also runs ``compact-ci`` (the compact die through global
placement, its floorplan check against its own target and against release
1.0's, which must fail, the equivalence proof of its placed netlist against
the patched RTL, and ``--early`` on its placed DEF), the floorplan check of
the 2,348 um die against the compact target, which must fail, and the bad
input of the filler check. ``.ci/run`` passed in a fresh clone of
``7ae601e`` with an empty HOME in 10 minutes 50 seconds, beside this run's
sign-offs, and in a fresh clone of ``085abc7`` (records and documents
added) in 7 minutes 2 seconds alone.

10 Open and weak
================

Nothing of the sign-off is open, and ``signoff/pending`` is empty.

* The density margins of the compact die are thin: global GatPoly 15.31%
  against 15%, global Metal2 35.69% against 35%, and the sparsest whole
  Metal2 window 27.10% against 25%. A change that adds logic or wires over
  the lanes could take them under. The dense fill works at the kit's filler
  width and spacing limits, which ``fill-rules`` checks because the sign-off
  leaves the kit's extra rules out.
* The kit's extra DRC rules are not run, and the 765 markers where a bond
  pad meets its I/O cell are not counted, as at every release.
* The south edge carries its 18 pads at an 82 um bond pad pitch with 2 um
  between pad cells; no package or bonding rule is checked here.
* The three mutant survivors, the one alignment of the late-fault BIST
  runs, the capture-mode run that stops ``core_clk`` because of the
  ``launch_only`` assertion's misfire, the lanes placed by the placer
  rather than in two rows, the missing capture patterns and fault coverage,
  and the SRAM power estimate are as in release 1.1 (``r12_eco.rst``).
* Release 1.1 keeps its 22 BIST-result flops off the scan chains; only the
  compact die has them on.
* ``BRUBRU_FILL`` is part of every compact stage's stamp, so changing the
  fill profile reruns the compact flow from synthesis, though only the GDS
  depends on it.
