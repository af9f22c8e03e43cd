.. ============================================================================
.. r16_a1_handoff.rst : revision A1's release bars and extra DRC rules
.. ============================================================================

====================================================================
R16 Revision A1's hand-off: release bars and extra DRC rules
====================================================================

1 Runs
======

Revision A1 of the compact die (release 1.4, R15) ships until a new base
revision is signed off. Two runs that R15 left out were made on its built
results, with nothing rebuilt: the sign-off's release bars (R16a) and the
kit's DRC deck with its extra rules (R16b). Both read the work build at
commit ``e234970``, whose A1 inputs are those of R15, as the following
table shows (SHA-256, first 16 digits).

=========================== =================================================== ====================
Input                       File                                                SHA-256
=========================== =================================================== ====================
Synthesized netlist         ``build/a1/synth/brubru.v``                         ``875171d81a2d9f06``
Final DEF                   ``build/compact/orfs/results/.../a1/6_final.def``   ``e990a0374a8147f3``
Routed netlist              ``build/compact/orfs/results/.../a1/6_final.v``     ``13e0fde64e33c568``
GDS (141,787,612 bytes)     ``build/compact/brubru_a1.gds``                     ``ff7d9c1af82c7b4a``
=========================== =================================================== ====================

The DEF and the routed netlist have R15's checksums (``runs/r15_signoff.txt``).
The two runs started a minute apart and ran side by side, as the following
table shows. Other engineers' jobs shared the machine on other cores.

====== ============================================================ ======== =================
Run    Command                                                      Cores    Time (UTC)
====== ============================================================ ======== =================
R16a   ``signoff run signoff/brubru_compact_a1.toml --release       0 to 3   03:20 to 03:52
       --out build/signoff/a1_release -j 4``
R16b   ``make drc-extra-a1 DRC_EXTRA_CPUS=4-7                       4 to 7   03:21 to 04:48
       DRC_A1_BACK=build/signoff/a1_release/drc/back.lyrdb``
R16b   ``make drc-reference-a1 DRC_EXTRA_CPUS=4-7`` (reference      4 to 7   03:54 to 04:22
       layouts, section 7)
====== ============================================================ ======== =================

Both ran under ``/usr/bin/time -v``, R16a logged to
``build/signoff/a1_release.log``. Its check lines, failing items and time
are in ``runs/r16_a1_release.txt``.

2 Release bars (R16a)
=====================

The run ended ``SIGNOFF FAIL brubru-compact-a1 (not signed off): 29
passed; failed: frozen, goals``. A1 is therefore not signed off at
``--release`` by this run. The checks whose result differs from R15's A1
run are given in the following table. The other 28 checks passed with the
same item counts as in R15, ``lock`` included (0 of 11 locked files
changed), and ``rebuilt``, ``levels`` and ``faults`` are not applicable, as
in R15.

=========== ========================= ==================================================
Check       R15 (``make signoff``)    R16a (``--release``)
=========== ========================= ==================================================
frozen      PASS, 10 of 10            FAIL, 2 of 10: ports and pin order kept; pins (42
                                      changes), outline (2), placement (44,761), base
                                      layers (236,017) and TopVia1 to TopMetal2 (2 each)
                                      changed
goals       PASS, 9 of 9              FAIL, 5 of 9: cells added 12,642, removed 9,526,
                                      moved 35,235 and resized 21,643, each against at
                                      most 0
mutants     PASS, 28 of 30, 19 of 20  PASS, 27 of 30, 19 of 20 (bars 85% and 70%)
=========== ========================= ==================================================

3 Cause of the frozen and goals failures
========================================

The ``frozen`` check compares A1's final DEF with its start, A0's final
DEF (``build/compact/orfs/results/ihp-sg13g2/brubru/base/6_final.def``),
which the check read from 03:20:14 to 03:21:42. The DEF that it read was
not A0's. Its dump (``frozen/start.txt``) and copy (``frozen/start.def``)
give a 2,348 um die with its core to 1,984 um, 140,792 components and the
first measurement data bond pad at (2208, 483) um, which are release 1.0's
die, component count and pad place. A0's final DEF has a 2,155 um die,
100,923 components and that pad at (2015, 457) um. Every failing item
follows from this: the ``was`` side of each is release 1.0's layout and
the ``is`` side A1's (die 2348.0 against 2155.0, the ``core_clk`` pin at
x 1091 against 992 um, and the start layout's antenna cells reported
gone). ``goals`` fails only on the four cell counts that ``frozen``
measures.

A0's results folder was being rebuilt by another job in the same work
build while R16a ran: synthesis at 02:30, floorplan at 03:34, the final DEF
at 03:37:04 and ``build/compact/brubru.gds`` at 03:42:35. The final DEF
written at 03:37 has A0's SHA-256 of R15 (``72f45b7e``). The report lists
the file with that checksum, which is not that of the layout the check
read, so the report's list of inputs cannot show this failure. Nothing
in R16a's inputs of A1 changed, and no other check reads A0's folder. The
design and the configuration were not changed.

The failure therefore says nothing about A1's layout, but it leaves the
release bars on A1 unshown. ``--release`` must be run again while no job
writes ``build/compact``. It was not run again here.

4 Figures against R15
=====================

The ``record`` check compared the 20 figures of ``runs/signoff.csv`` for
``brubru-compact-a1`` and found each equal to its recorded value. The
figures of R16a against R15's A1 are given in the following table.

================================== ======================== ========================
Figure                             R15 (A1)                 R16a
================================== ======================== ========================
Setup, slow, func / capture /      +0.124 / +0.322 /        +0.124 / +0.322 /
shift                              +0.724 ns                +0.724 ns
Hold, fast / slow                  +0.070 / +0.262 ns       +0.070 / +0.262 ns
Virus power                        83.66 mW                 83.66 mW
Static IR drop, VDD / VSS          0.474% / 0.355%          0.474% / 0.355%
Cell area, utilization             971,588 um2, 71.01%      971,588 um2, 71.01%
Wire length                        2,784,185 um             2,784,185 um
Registers                          9,241                    9,241
DRC and LVS                        0 markers, clean         0 markers, clean
Cells added / removed / moved /    0 / 0 / 0 / 0            12,642 / 9,526 / 35,235
resized (``frozen``)                                        / 21,643
Nets rerouted (``frozen``)         62                       53,268
Mutants, all / control             28 of 30 / 19 of 20      27 of 30 / 19 of 20
Line / branch coverage             not recorded             98.62% / 98.00%
================================== ======================== ========================

R16a took 32:09 wall time, 6,441 s user and 131 s system time (340% of
one core), with a peak of 5,643,304 kB for its largest process. The last
checks to end were ``lvs`` (1,471 s), ``gatesim`` (1,484 s) and
``mutants`` (1,924 s). R14's ``--release`` on the compact die took 13
minutes. This run had four cores and shared the machine with R16b and
other jobs.

5 Mutants at release
====================

At ``--release`` the extra benches are not counted, and the design bench
alone caught 27 of 30 mutants (4 more were proved equivalent) and 19 of
20 in control logic. The survivors are R15's three (the bypass read data
bit of ``u_meas_bank1``, ``drop_toggle`` never reset, and the ring port's
``accept``) and survivor 11, bit 16 of the schedule bank's read data
stuck at 0 in the BIST compare (``mem_bist.sv`` line 162). No run of the
design bench faults a memory, so only the stuck-bit runs catch it, as in
releases 1.0, 1.1 and 1.3 (27 of 30 at ``--release`` in R11, R12 and
R14). The score is above the bar of 26.

6 Extra DRC rules (R16b)
========================

``make drc-extra-a1`` ran the kit's KLayout DRC runner with its extra rules
on A1's GDS (``build/compact/brubru_a1.gds``, top cell ``brubru``), with
the options of R14 (``--mp=4 --density_thr=4``, deep mode, recommended
rules on), into ``build/drc_extra_a1/run``. The GDS kept its SHA-256 for
the whole run. The figures are given in the following table, from
``/usr/bin/time -v`` and the jobs' logs.

============================== ==========================================
Figure                         Value
============================== ==========================================
Wall time                      1:27:13 (03:21:02 to 04:48:16 UTC)
CPU time, user / system        9,610 s / 169 s (186% of one core)
Peak memory                    9,521,108 kB (largest single job)
Extra rules' deck alone        5,228 s, 7.11 GB at its end
Longest tables                 angle 664 s, density 342 s, offgrid 332 s
Exit status                    1 (the runner's verdict on any marker)
Markers                        4,438 in 10 rules
============================== ==========================================

Every table had ended by 03:50:46. The extra rules' deck then ran alone
on one core for 57 minutes and set the wall time. No job raised an
exception, and the merged report (``brubru_a1_brubru_full.lyrdb``) holds
every job's report. The reference runs of section 7 shared cores 4 to 7
with the extra rules' deck from 03:54 to 04:22.

7 Markers by class
==================

``checks/drc_classes.py`` assigned every marker to a cell of A1's layout
and classed it as R14 did: a for the design's own shapes, b inside one kit
cell as the kit draws it, c where two kit cells abut as the kit places
them. The reference layouts are those of ``make drc-reference``, built
again into ``build/drc_extra_a1/reference`` by ``make drc-reference-a1``
(23 cases, 33 to 47 s each for pads and bond pad, 2 to 4.4 minutes for the
macros). The markers by rule and class are given in the following table.
Deep mode reports a marker inside a cell once for each orientation of that
cell.

================== ====== ===== ============================================= =========================
Rule               Count  Class Where                                         Reference layout
================== ====== ===== ============================================= =========================
Pad.fR_M2 to _TM2  765    c     each pad cell's bond pad strip (60 pads,      ``pad_<cell>_bondpad``,
                                7 cells)                                      one for each pad cell
Pad.d1R            12     c     ``bondpad_70x70``, from its opening to the    ``pad_in_bondpad_fillers_south``
                                Activ of the pad cell and the 1 um filler
                                beside it, 3 places in each of 4 orientations
Pad.kR             576    b     ``bondpad_CDNS_701964819630``, the TopVia2    ``bondpad``
                                array under the opening (144 for each side)
metal1_pin_Offgrid 1,024  b     ``RM_IHPSG13_1P_256x32_c2_bm_bist`` pins      ``sram_1p_256x32``
metal1_pin_Offgrid 2,048  b     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` pins      ``sram_1p_256x64``
metal1_pin_Offgrid 12     b     ``sg13g2_Clamp_N15N15D`` (4) and              ``pad_out30ma``
                                ``sg13g2_Clamp_P15N15D`` (8)
M2.c1              1      b     ``RM_IHPSG13_2P_ROWDEC6`` in the mirrored     ``sram_2p_256x32_stack``
                                loop-state macro, 1 place
================== ====== ===== ============================================= =========================

No marker is of class a. 3,661 markers are of class b and 777 of
class c. Every row is shown by a reference, and every rule, cell and class
is one that R14 disposed of, so no marker is left open. The 49 rows equal
those of R14's run on release 1.3's layout in rule, cell, marker count and
number of places, but for Pad.d1R, as the following table shows. The
places of the other rows were not compared with R14's one by one.

============================ ============================= =============================
Pad.d1R, ``bondpad_70x70``   Release 1.3 (R14)             Revision A1 (R16b)
============================ ============================= =============================
Markers, places              6, 4                          12, 3
Places (um, bond pad's       the three of the south        the three of the south
frame)                       edge and (-5.558, 67.860;     edge: (-5.000, 67.860;
                             75.553, 76.000) of the other  75.553, 76.000), (-5.220,
                             edges                         67.553; 2.135, 76.307),
                                                           (-5.558, 67.860; 2.473,
                                                           76.000)
Fillers beside a pad cell    2 and 1 um south, 20 and      2 and 1 um south, 20, 5
                             5 um elsewhere                and 1 um elsewhere
============================ ============================= =============================

In A0's outline the pad cells of the other three edges stand 26 um apart,
with fillers of 20, 5 and 1 um between them, so a 1 um filler lies beside
every pad cell, as on the south edge. Each of the four orientations of the
bond pad therefore gives the three places of the south edge, and the
wider place that a 5 um filler gave in release 1.3 is gone. A reference of
a pad cell between A1's side fillers (20, 5 and 1 um on each side, built
with ``drc_reference.py --name`` in ``build/drc_extra_a1/side_a1`` and run
with the same command) gives the same three places. It is not among the
cases of ``make drc-reference-a1``.

8 The sign-off's back-end markers
=================================

The back-end DRC report of R16a (``build/signoff/a1_release/drc/back.lyrdb``,
flat mode, recommended rules on) holds 765 markers, all Pad.fR, which the
sign-off does not count as they lie inside black boxes. ``drc_classes.py``
shows all of them by the pad cell and bond pad references, in the counts of
R14's table (438 on Metal2, 60 on each of Metal3 to TopMetal1 and 87 on
TopMetal2), and the extra-rule run gives the same 765.

9 Scripts and targets
=====================

The A1 targets of ``checks/drc_extra.mk`` are given in the following
table. They write to ``DRC_A1_DIR`` (default ``build/drc_extra_a1``) and
leave the targets of A0 as they were. None is part of ``make signoff`` or
``make ci``.

======================= ==================================================================
Target                  Does
======================= ==================================================================
``drc-extra-a1``        the command of section 6 on ``$(COMPACT_DIR)/brubru_a1.gds``, then
                        ``drc-classes-a1``
``drc-reference-a1``    the cases of ``drc-reference`` written, run and classified in
                        ``$(DRC_A1_DIR)/reference``
``drc-classes-a1``      A1's extra-rule report and the back-end report of ``DRC_A1_BACK``
                        (default ``build/signoff/compact_a1/drc/back.lyrdb``) classified
                        against those references
======================= ==================================================================

``drc-classes-a1`` stops without a report, as it must, on a folder with no
extra-rule report and on one with a report but no references::

  drc-classes-a1: build/drc_extra_a1/bad/run/brubru_a1_brubru_full.lyrdb is missing (make drc-extra-a1)
  drc-classes-a1: no references (make drc-reference-a1)

10 Not run, weak and open
=========================

* Open: A1 has no passing ``--release`` run. R16a failed ``frozen`` and
  ``goals`` because the start DEF that it read was release 1.0's layout
  (section 3). The run must be repeated while ``build/compact`` is not
  being rebuilt.
* Not run: antenna rules in the kit's runner (left out by default), and
  the deck on A1 in flat mode, so M2.c1 is still put down to deep mode on
  the evidence of R14.
* Pad.fR, Pad.d1R and Pad.kR are recommended rules that the kit's pad
  cells and the platform's bond pad break as drawn. Whether the package's
  bonding needs their distances is not decided, as in R14.
* The peak memory of four jobs together was not measured.

8 The release run again (R16c)
==============================

With nothing rebuilding ``build/compact`` (A0's final DEF at ``72f45b7e``,
A1's at ``e990a037``), the release run was made again at 04:33 UTC:
``signoff run signoff/brubru_compact_a1.toml --release -j 7 --out
build/signoff/a1_release2``, pinned to cores 0 to 6. It ended ``SIGNOFF PASS
brubru-compact-a1: 31 passed; not applicable: rebuilt, levels, faults`` in
18 min 16 s (5,905 s user, 7.0 GB peak). ``frozen`` passed all 10 items and
``goals`` all 9 (cells added, removed, moved and resized 0), and ``record``
found all 20 recorded figures equal to R15's. Mutants at release: 27 of 30
(90.0%) and 19 of 20 in control (95.0%), the survivors being 11 (a BIST
compare bit, caught only by the stuck-bit bench, which ``--release`` does
not count), 20 (the bypass read-data inversion), 33 (``drop_toggle`` never
reset) and 107 (``ring_port`` accept, control). The verdict lines are in
``runs/r16_a1_release.txt``. R16a's failure is thereby shown to be the
rebuild's and not A1's; A1 is signed off at ``--release``.
