.. ============================================================================
.. r16_b0.rst : revision B0 of the compact die, area and outline (release 1.5)
.. ============================================================================

=====================================================================
R16 Revision B0: area recovery and a smaller die
=====================================================================

1 Runs
======

Revision B0 (``doc/spec.rst`` section 17) was built in the work build
(``build/b0``) from synthesis to GDS on four threads, and signed off there
with ``signoff run signoff/brubru_b0.toml -j 8 --record --out
build/signoff/b0`` on the files of commit ``5a2bcbc`` (the commit that
recorded its figures in ``runs/signoff.csv`` is ``e5d22ea``). The release run from a clean checkout
of ``e5d22ea`` (``make signoff``, all five dies) is section 7. The runs of
this record, in the order made:

========== ====================================================== =====================================
Run        What                                                   Where
========== ====================================================== =====================================
R16-area   A0's final DEF by class and unit                       ``runs/r16_area_a0.rst``
R16-t1..11 outline and setting trials to global route             ``build/trials/b0_t*``
R16-w1     B0 without the area change: full sign-off              ``build/signoff/b0_full1``
R16-w2     B0 with the area change: full sign-off, ``--record``   ``build/signoff/b0``
R16-x      the kit's extra DRC rules on B0's GDS                  ``build/drc_extra_b0``
R16        ``make signoff`` from a clean checkout of ``e5d22ea``  section 7
========== ====================================================== =====================================

2 Area of A0 and B0
===================

Both dies are counted on their final DEFs by ``checks/area_report.py``:
every cell as placed, each flop at its placed master, spares in; fill,
pads, pad fillers, bond pads and macros apart. The count equals the
sign-off's placement figure on both (A0 971,587.6 um2 in 47,879 cells, B0
932,797.6 um2 in 45,548 cells, R16-w2). A0's table by class and unit is
``runs/r16_area_a0.rst``; B0 against A0 by class is in section 2 of
``runs/r16_area_b0.rst`` (made by ``make b0-area``).

B0's cell area is 38,790 um2 (3.99%) below A0's, short of the 5% target
(923,008 um2) by 9,790 um2. The target stands open in ``signoff/pending``
with this figure and its cause (section 6).

3 Outline trials
================

Each trial ran the flow to global routing in ``build/trials/<name>`` on
four cores (``make b0-trial TRIAL=<name> TRIAL_SETTINGS=...``). Placed area
is the cell area at global route, spares in; setup is the worst slack at
the slow corner after the global-route repair; overflow is the edges over
the global router's adjusted capacity after its last pass, none of them
short of real tracks unless said.

====== ============================================== ===== =========== ======== =================================
Trial  Settings                                       Die   Placed um2  Setup ns Result
====== ============================================== ===== =========== ======== =================================
keep0  A0's sources and outline, placement buffers    2,155 972,371     +0.250   +800 um2 against A0's 971,571 at
       not kept (``GPL_KEEP_OVERFLOW`` 0)                                        the same stage: dropped
t1     73.5%, growth 5%, loop channel 160 um          --    --          --       floorplan stops: core 1,391.04 um
                                                                                 below the stack's 1,397.20 um
t2     75.3%, channel 130, 7 x 8 spares, 4x leaves    2,102 973,852     +0.419   7 edges
t3     76.7%, growth 8%, 8 x 8 spares                 2,102 977,951     +0.133   worst spare distance 152.1 um
t4     77%, 7 x 8 spares with the 150 um reach        2,098 972,979     +0.377   1 edge; south pads abut
t5     t4 with the south pads spread                  2,098 976,909     +0.236   floorplan check passes
t6     t5 with the tie clusters                       2,098 973,573     +0.131   ties 1,795 to 1,695
t7     t6 with the 7 x 7 grid and the reach           2,098 969,886     +0.35    51 groups, worst 142.3 um
t8     t7, leaf clusters up to 100 um                 2,098 972,624     +0.12    2,266 leaves: dropped
t9     t7 with the release tree settings              2,098 967,863     +0.24    1,557 leaves: kept
t10    area change, 75.5%                             2,095 --          --       pad script stops: 15 um for the
                                                                                 south row's 17 one-site gaps
t11    area change, 75%                               2,098 932,770     +0.217   8 edges, all with free tracks
====== ============================================== ===== =========== ======== =================================

The smallest outline that passed, 2,098 um (363 rows), was routed at t11's
settings (75% of a count with 8.5% growth, so that the count, 936,727 um2,
stays above the placed area) and was clean in the sign-off's ``slack`` and
``routing`` checks (R16-w2), so it stands. The next smaller core, 362 rows,
gives 2,095 um, where the south edge's 18 pads leave 15 um for the 17 gaps
of one site that the pad script keeps between neighbours.

4 B0 against A1
===============

A1's figures are R16c's (``runs/r16_a1_handoff.rst``), B0's R16-w2's, both
the sign-off's own unless a script is named.

========================================== ======================== ========================
Figure                                     A1                       B0
========================================== ======================== ========================
Synthesized cells, registers               38,044, 9,241            35,831, 8,891
Placed cells                               47,879                   45,548
Cell area (sign-off placement figure)      971,588 um2              932,798 um2 (-3.99%)
Die                                        2,155 um, 4,644,025 um2  2,098 um, 4,401,604 um2
                                                                    (-5.22%)
Utilization (cells and macros over core)   71.01%                   74.94%
Setup, func, slow                          +0.124 ns                +0.128 ns
Setup, capture and shift, slow             +0.322, +0.724 ns        +0.196, +1.194 ns
Hold, fast and slow                        +0.070, +0.262 ns        +0.081, +0.250 ns
Virus power                                83.66 mW                 80.61 mW
Leakage                                    0.0131 mW                0.0126 mW
Clock tree power                           13.56 mW                 12.98 mW
Static IR drop, worst rail                 0.474%                   0.486%
Wire length, vias                          2,784,185 um, 379,913    2,698,409 um, 367,598
Mutants (design bench, control)            90.0%, 95.0%             90.0%, 95.0%
========================================== ======================== ========================

The rows that scripts measure (idle and tracking power, skew, insertion,
hold buffers, density, spare distance, tie clusters, pad pitch, patterns
and test time) are in section 7, from the release run.

5 The area change
=================

``flow/b0/area_b0.patch`` removes 350 registers (``doc/spec.rst`` 17.6),
31,082 um2 of synthesized cell area (A1 738,488.9 to 707,407.2 um2 by the
synthesis estimate; 38,790 um2 on the placed layout with the clock tree,
ties and repair that the registers took). ``make b0-area-proof`` proves
A1's RTL equal to A1's RTL with the change (EQUIVALENT, exit 0, about
12 s), and ``make b0-area-proof-bad-input`` gives NOT-EQUIVALENT on a copy
with the engine's input inverted.

6 Open
======

* Cell area: 3.99% below A0, against a target of at least 5%. Five changes
  were tried at their causes (``doc/spec.rst`` 17.6); the one that holds
  most of the rest, a dump arbiter without any stage-0 dump register (a
  further 200 flops, about 13,000 um2), was equal in simulation but not
  proved, and is not shipped. The item stands in ``signoff/pending``.
* B0's outline of 2,098 um leaves one site between the south pads: bond
  pads 81 um apart, against 83 um on A0 and A1, not checked against a
  package's bonding rules.
* The area change's proof holds the reset for 10 ticks of every clock, more
  ring-clock ticks than the specified minimum reset gives; the change moves
  core-clock registers alone.
* The north-west spare groups lie far from the registers of an idle-closed
  domain: groups 49 and 42 at 380 and 333 um, groups 43, 35 and 36 at 150
  to 203 um (B0's ``spare_clocks.rpt``), against A0's 246 and 291 um.
  B0's grid and clock choice did not fix this.
