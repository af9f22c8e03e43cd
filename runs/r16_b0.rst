.. ============================================================================
.. r16_b0.rst : revision B0 of the compact die, area and outline (release 1.5)
.. ============================================================================

=====================================================================
R16 Revision B0: area recovery and a smaller die
=====================================================================

1 Runs
======

Release 1.5's final run is R17 (``runs/r17_release.rst``), made after a
change of B0's clock tree; B0's figures in this record are those before
that change.

Revision B0 (``doc/spec.rst`` section 17) was built in the work build
(``build/b0``) from synthesis to GDS on four threads, and signed off there
with ``signoff run signoff/brubru_b0.toml -j 8 --record --out
build/signoff/b0`` on the files of commit ``5a2bcbc`` (the commit that
recorded its figures in ``runs/signoff.csv`` is ``e5d22ea``). The release run from a clean checkout
of ``e5d22ea``, moved to ``3c5465d`` (``make signoff``, all five dies), is
section 7. The runs of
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

7 Release run
=============

A fresh clone of commit ``e5d22ea`` in ``/var/cache/rel15`` with an empty
``build/`` ran ``make signoff`` from 07:08:57 UTC. At 07:42 the clone was
moved to ``3c5465d``, which differs from ``e5d22ea`` in ``flow/b0/b0.mk``
alone: B0's script list without the bypass bench on the routed netlist,
which cannot run there (section 6). No stage reads ``b0.mk``'s script
list, and the B0 scripts lane read the file only after 08:43, so every
stage and script ran on the files of ``3c5465d``. The lanes ran as
``make signoff`` sets them (sign-offs on cores 0 to 7, eight jobs; builds on
7 to 14; scripts on 12 to 14; patterns on 8 to 11, four jobs).

================== ============================================================= ==========
Part               Result                                                        Ended
================== ============================================================= ==========
release-builds     releases 1.0 and 1.1 built to GDS                             07:15:15
release-1.0        SIGNOFF PASS brubru: 29 passed; lock, frozen, rebuilt,        
                   levels, faults not applicable
scripts-1.0        passed                                                        07:34:36
builds             A0, A1 and B0 built to GDS                                    07:36:38
released-defs      the four released final DEFs equal                            07:49:36
                   ``signoff/released_defs.sha256``
release-1.1        SIGNOFF PASS brubru-eco: 30 passed
scripts-1.1        passed                                                        07:52:00
A0                 SIGNOFF PASS brubru-compact-a0: 29 passed
patterns-A0        96.54%, 2,468 patterns, checks passed                         08:09:05
scripts-A0         passed                                                        08:13:04
A1                 SIGNOFF PASS brubru-compact-a1: 30 passed (``frozen`` in)
scripts-A1         passed                                                        08:33:46
patterns-A1        checks passed                                                 08:39:28
B0 (--release)     SIGNOFF PASS brubru-compact-b0: 29 passed, ``record`` 22 of   08:43
                   22 equal to the work build's figures
scripts-B0         passed                                                        08:47:24
patterns-B0        see below
================== ============================================================= ==========

The lock check is not applicable in a clone outside the project's own
folder, where there is no lock to compare with; ``signoff lock`` passes in
the project (LOCK PASS, 11 locked files).

Final DEFs (SHA-256):

=========== ========================================================================
Die         ``6_final.def``
=========== ========================================================================
Release 1.0 ``2ae30d643ad0c3cde2be0f49ad760c9070745176c51bdc5bebf498763e4b2743``
Release 1.1 ``303a37799dd5d36e339508448e5bd9aa859d2c4ac13e95ac761f614df2fcc549``
A0          ``72f45b7ebf32a40f68744307554629fd0c9876c0ad734075d2e5f3e43bba1725``
A1          ``e990a0374a8147f3cd66301098c838f739e5e94e87f88180305dbdb20bf60934``
B0          ``d1d16baca752135c2595a4cffec5f949bb34a48434f49d889fc4acc8d6bc1826``
=========== ========================================================================

The first four are release 1.4's. B0's equals the work build's (R16w), and
its routed netlist is ``04cf4e6b8c5a17d4...``. B0's GDS holds the same
layout as the work build's GDS on which the extra rules ran
(``checks/gds_same.py``); the files differ only in their stream time
stamps.

B0's scripts in the release run gave the work build's figures: clock
report insertion 2.08/0.87 ns and skew 0.39/0.13 ns (slow/fast), hold
buffers 0.91%; power ratio 12.2% (2.412/19.778 mW); scan shift 2,249 +
2,248 x 3; BIST fault-free and 13 stuck-bit runs; spare distance 142.9 um at
most (limit 150 um), spare list as inserted; tie clusters at most 8 loads
within 45.7 um; pad pitch 81 um south and 102 um elsewhere; area 932,797.6
um2; the interrupt bench on the routed netlist, ``REVISION`` 0xB0.

8 Extra DRC rules on B0 (R16-x)
===============================

The kit's DRC runner with its extra rules ran on B0's GDS of the work build
(``build/drc_extra_b0/brubru_b0.gds``, the same layout as the release run's
by ``checks/gds_same.py``), with ``--mp=2 --density_thr=2`` on cores 13 and
14, from 06:50 to 08:43 UTC (1:53:01 wall, 8.6 GB peak), beside the release
run. The markers were classed by ``checks/drc_classes.py`` against the
reference layouts of A1's run (``build/drc_extra_a1/reference``; ``make
drc-classes-b0``): 39,950 markers in 56 rows.

================== ======= ======= =========================================== ==================
Rule               Markers Places  Where                                       Class
================== ======= ======= =========================================== ==================
GFil.j             35,464  35,464  the top cell: B0's GatPoly fill              the design's own
Pad.fR_*, Pad.kR   1,341           bond pads and pad cells                      kit cells, as R14
metal1_pin_Offgrid 3,084           SRAM and clamp cells                         kit cells, as R14
M2.c1              4       2       an SRAM row decoder                          kit cell, as R14
Pad.d1R            57      24      pad fillers of one site beside pad cells     kit cells abutting,
                                   and bond pads, mostly on the south edge      no reference
================== ======= ======= =========================================== ==================

GFil.j (GatPoly filler's end cap over Activ filler at least 0.18 um) is
broken by B0's own fill: the b0 profile of ``flow/fill.py`` draws each
unit's two GatPoly bars flush with the Activ square's upper and lower
edges, where the dense profile keeps them 0.30 um inside. The sign-off's
main deck does not hold this rule, and ``checks/fill_rules.py`` checked
widths and spaces only, so neither saw it. B0 as released at ``3c5465d``
therefore breaks an extra rule 35,464 times; the fix is the bars inside the
square, and the check is added to ``checks/fill_rules.py`` (section 9).

Pad.d1R (recommended space of 11.2 um from a pad opening to Activ) fires
where the one-site pad fillers (``sg13g2_Filler200``) stand between B0's
south pads, at places that A1's references do not show (A1 had 12 markers
at 3 places, all shown). They lie inside and between the kit's cells, from
B0's 1 um pad gaps. Six reference layouts of that arrangement were made
after the release run (``checks/drc_reference.py`` cases
``pad_*_b0_south``: a pad cell of each south kind between an input and an
output pad, 1 um fillers between them, with their bond pads; run with the
kit's runner into ``build/drc_ref_b0``). Each shows Pad.d1R markers of its
own (1 to 5 at the same cell combinations as B0's: bond pad, one-site
filler and pad cell, and four cells together), so the rule fires on the
kit's cells in this arrangement alone. ``checks/drc_classes.py`` did not
match B0's markers to these references by place, so the 57 markers stay
unclassed in its report.

9 B0 with the mended fill (R16m)
================================

After the release run, the b0 fill profile was mended (GatPoly bars
0.18 um inside the Activ square) and ``checks/fill_rules.py`` given GFil.j.
In the work build, ``make b0`` streamed B0 again from the same final DEF
(``d1d16bac``; only the GDS stage ran) on the files of commit ``43dbf96`` (the profile's mend is ``8a4bfd5``), and
``signoff run signoff/brubru_b0.toml --release -j 7 --out
build/signoff/b0_mended`` (cores 8 to 14, 09:23 to 09:44 UTC) ended
``SIGNOFF PASS brubru-compact-b0: 30 passed`` with ``drc`` and ``lvs``
clean and ``record`` 22 of 22. ``checks/fill_rules.py`` passes all 15
rules on that GDS, GFil.j among them (35,464 markers on the released GDS,
none here). The same profile on B0's sealed GDS gave global GatPoly 15.47%
and Metal2 35.27% (``checks/density_report.py``). The kit's extra rules
were not run again on the mended GDS, and no clean-checkout run of it was
made; both are left to B0's next release run.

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
* B0 breaks the extra rule GFil.j 35,464 times in its own GatPoly fill
  (section 8), and has 57 Pad.d1R markers beside its one-site south pad
  gaps that no reference layout shows.
