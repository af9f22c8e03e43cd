.. ============================================================================
.. r14_drc_extra.rst : the kit's extra DRC rules on the compact die
.. ============================================================================

===========================================
R14 Extra DRC rules on the compact die
===========================================

1 Run
=====

The compact die of release 1.2 (R13, ``build/compact/brubru.gds``,
135,574,456 bytes) was checked once with the kit's KLayout DRC runner and
its extra rules, which the sign-off leaves out (``extra_rules = false`` in
``signoff/brubru_common.toml``). The runner takes the extra rules by default
and, with ``--mp=4``, runs the main deck's 37 tables, the density deck and
the extra rules' deck (``sg13g2_maximal.drc``) as 39 KLayout jobs, four at a
time, in deep mode with the recommended rules on. The run is ``make
drc-extra``, which gives the runner, from the checkout's root::

  $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
    --path=build/compact/brubru.gds --topcell=brubru --mp=4 --density_thr=4 \
    --run_dir=build/compact/drc_extra/run

under ``taskset -c 10-13`` and ``/usr/bin/time -v`` (``checks/drc_extra.mk``).
This run was made with the same command into a run folder outside the
checkout. Its figures are given in the following table, from
``/usr/bin/time -v`` and the jobs' logs.

============================== ==========================================
Figure                         Value
============================== ==========================================
Wall time                      1:35:06 (16:32:11 to 18:07:18 UTC)
CPU time, user / system        10,306 s / 228 s (184% of one core)
Peak memory                    8,546,136 kB (largest single job)
Extra rules' deck alone        5,701 s, 7.19 GB at its end
Longest tables                 angle 647 s, density 316 s, offgrid 302 s
Exit status                    1 (the runner's verdict on any marker)
Markers                        4,433 in 10 rules
============================== ==========================================

Every table had ended by 17:00. The extra rules' deck ran alone on one
core for the last 67 minutes and sets the wall time, so more cores would
not shorten it. No job raised an exception, and the merged report
(``brubru_brubru_full.lyrdb``) holds every job's report. The peak memory
is that of the largest job, not the sum of the four that ran together.
The reference runs of the pad cells (section 3) shared cores 10 to 13 with
the extra rules' deck for 12 minutes after 17:00.

The build folder was rebuilt at 17:34, during the run, for the SRAM test
bypass of commit ``9131858`` (a new ``brubru.gds`` of 140,382,268 bytes).
Every job had read the R13 layout by then. The markers were therefore
placed against R13's clean-checkout build, whose final DEF has R13's
SHA-256 (``aa1494ce...``) and whose GDS (SHA-256 ``76b34e14...``) has the
same size as the file checked. Every marker fell on a cell of that layout,
and its 765 pad markers lie exactly where the sign-off's do.

2 Markers by class
==================

``checks/drc_classes.py`` counted the markers by rule and by the cell or
cell pair they sit in, and took each into that cell's frame. A marker is
of class a when it is the design's own (routing, fill, seal ring, pad ring
arrangement), b when it lies inside one kit cell as the kit draws it, and c
when it lies where two kit cells abut as the kit places them. A class b or
c row is shown when a reference layout of only those kit cells, run with
the same command, gives the same rule at every place of the row. The
classes are given in the following table. Deep mode reports a marker inside
a cell once for each orientation of that cell, so those counts are not
counts of instances.

================== ====== ===== ============================================= =========================
Rule               Count  Class Where                                         Reference layout
================== ====== ===== ============================================= =========================
Pad.fR_M2 to _TM2  765    c     each pad cell's bond pad strip, 3 to 7 um in  ``pad_<cell>_bondpad``,
                                from its outer edge (60 pads, 7 cells)        one for each pad cell
Pad.d1R            4      c     ``bondpad_70x70``, from its opening's inner   ``pad_in_bondpad_fillers``
                                edge to the Activ of the pad cell and the
                                fillers beside it (one for each side)
Pad.kR             576    b     ``bondpad_CDNS_701964819630``, the TopVia2    ``bondpad``
                                array under the opening (144 for each side)
metal1_pin_Offgrid 1,024  b     ``RM_IHPSG13_1P_256x32_c2_bm_bist`` pins,     ``sram_1p_256x32``
                                512 places in each of two macros
metal1_pin_Offgrid 2,048  b     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` pins,     ``sram_1p_256x64``
                                1,024 places in each of two macros
metal1_pin_Offgrid 12     b     ``sg13g2_Clamp_N15N15D`` (4) and              ``pad_out30ma``
                                ``sg13g2_Clamp_P15N15D`` (8) in
                                ``sg13g2_IOPadOut30mA``
M2.c1              4      b     ``RM_IHPSG13_2P_ROWDEC6`` in the mirrored     ``sram_2p_256x32_stack``
                                loop-state macro, 2 places
================== ====== ===== ============================================= =========================

No marker is of class a. Every cell that the chip places (75 of them, from
the kit's I/O, standard-cell and SRAM libraries and the flow platform's
bond pad) has the same drawn shapes on every layer as the library's copy.

Pad.fR, Pad.d1R and Pad.kR are recommended rules. On Metal3 to TopMetal1
the pad cell meets its bond pad with a 70 by 3 um strip, and the cell's
rails start 4 um further in. Metal2 and TopMetal2 leave the pad in
narrower strips. The rule asks for 7 um of metal beyond the pad. The pad
opening lies 2.135 um inside the bond pad, so the Activ 6 um inside the pad
cell is 8.14 um from it against the recommended 11.2 um. That Activ runs on
through the 2 um and 20 um fillers beside each pad cell, which widens the
marker to the 11.2 um circle around the opening's corners. The pad cell and
bond pad alone give the narrower marker (-5 to 75 um against -5.558 to
75.553 um in the bond pad's frame). The bond pad cell itself places TopVia2
under its opening. The off-grid vertices are those of the macros' and
clamps' own Metal1 pin shapes against the 5 nm grid.

M2.c1 needs a note. It fires in ``RM_IHPSG13_2P_ROWDEC6`` only when the
deck sees the 2-port macro in both orientations, as the facing stack places
it (MX at the core's edge, R0 160 um above). Neither ``sram_2p_256x32``
(R0) nor ``sram_2p_256x32_mx`` (MX) gives it, and the extra rules' deck run
on ``sram_2p_256x32_stack`` in flat mode gives no M2.c1 marker. Within
0.5 um of each marker the chip's Metal2 and Via1 are the macro's own; only
the grid's Metal5 stripes, Via4 and TopMetal1 lie over them. It is
therefore a result of the deck's hierarchical mode on the kit's macro, not
a shape of the chip.

3 Reference layouts
===================

``checks/drc_reference.py`` writes each reference layout from the kit's
GDS by cell name (the bond pad from the flow platform's
``bondpad_70x70.gds``), with the cells placed as in the chip: the bond pad
at (5, -70) um in the pad cell's frame, a 2 um filler west and a 20 um
filler east of the pad cell, and the two 2-port macros 160 um apart, the
lower one mirrored. ``make drc-reference`` builds every case into
``build/compact/drc_extra/reference``, runs the same command on it and
classifies the chip's two reports against the cases' places. Its first 21 cases
took 32 to 50 s each for the pad cells and bond pad and 2 to 4 minutes for
the macros, on cores 10 to 13 beside another job.

Each reference gives its own markers beside the shown ones. Every layout
smaller than a die fails global density rules of several layers (``M2.j``,
``GFil.g``, ``TM1.c`` and the like). A pad cell alone gives no Pad rule,
since it has no pad opening, and the bond pad alone gives Pad.kR only.

4 The 765 bond pad markers of the sign-off
==========================================

The sign-off's back-end DRC of the compact die (``back.lyrdb``, flat mode,
recommended rules on) holds 765 markers, all Pad.fR, in the counts of the
following table. All are of class c, each at the same place in its pad
cell's frame as in the reference of that cell and its bond pad, and they
are the same 765 that the extra-rule run gives.

=================== ===== ========= === === === ==== ====
Pad cell            Cells Pad.fR_M2 _M3 _M4 _M5 _TM1 _TM2
=================== ===== ========= === === === ==== ====
sg13g2_IOPadIn      24    72        24  24  24  24   24
sg13g2_IOPadOut4mA  8     24        8   8   8   8    8
sg13g2_IOPadOut30mA 10    90        10  10  10  10   10
sg13g2_IOPadVdd     5     120       5   5   5   5    20
sg13g2_IOPadVss     5     20        5   5   5   5    5
sg13g2_IOPadIOVdd   4     96        4   4   4   4    16
sg13g2_IOPadIOVss   4     16        4   4   4   4    4
Total               60    438       60  60  60  60   87
=================== ===== ========= === === === ==== ====

The sign-off of the layout rebuilt at 17:34 again holds 765 Pad.fR
markers, and the same references show all of them.

5 Release 1.3's layout
======================

The deck with its extra rules then ran on the layout of release 1.3 (the
compact die with the memory bypass, ``build/compact/brubru.gds`` of the
work build, whose final DEF equals that of the clean-checkout run R14),
with ``make drc-extra DRC_EXTRA_DIR=build/compact/drc_extra_r14``: 1:26:12
wall time and 9,728,076 kB peak memory, on cores 10 to 13 beside the other
runs. It gave 4,432 markers in 49 rows of rule and cell, and
``drc_classes.py`` assigned every one to a cell of the layout.

The classes are those of section 2, with two differences. M2.c1 gives one
marker at one place of ``RM_IHPSG13_2P_ROWDEC6``, shown by the same stack
reference. Pad.d1R gives 6 markers at 4 places, because the larger die
spreads the pads with other fillers: pad cells stand 3 um apart on the
south edge (a 2 um and a 1 um filler) and 25 um apart elsewhere (fillers
of 20 um and 5 um). Two more reference cases give those places, a pad cell with
its bond pad between the south edge's fillers
(``pad_in_bondpad_fillers_south``) and between the other edges' fillers
(``pad_in_bondpad_fillers_side``). ``drc_classes.py`` now shows a row whose
places lie in different references, each place in one, by joining their
names, and every row of the release 1.3 report is then shown by a
reference. No marker is the design's.

6 Scripts and targets
=====================

The make targets of ``checks/drc_extra.mk`` are given in the following
table. None is part of ``make signoff`` or ``make ci``.

=========================== ==================================================================
Target                      Does
=========================== ==================================================================
``drc-extra``               the command of section 1 on ``$(COMPACT_DIR)/brubru.gds``, pinned
                            to cores 10 to 13, then ``drc_classes.py`` on its report
``drc-reference``           the reference layouts, the same command on each, and the chip's
                            extra-rule and sign-off reports classified against them
``drc-classes-bad-input``   ``drc_classes.py`` must fail on a truncated report, on the
                            sign-off's report against the bond pad layout, and on it against
                            a stand-in top cell ``brubru`` that holds one bond pad
``drc-reference-bad-input`` ``drc_reference.py`` must fail on a bond pad 10 um below its pad
                            cell and on a cell that the kit does not have
=========================== ==================================================================

Both bad input targets passed, with the failing lines::

  DRC CLASSES FAIL: cannot read .../bad/truncated.lyrdb: XML parser error: no element found
    in line 120, column 43 in ReportDatabase.load
  DRC CLASSES FAIL: 765 markers not assigned to a cell of .../bad/bondpad.gds
  DRC CLASSES FAIL: 765 markers not assigned to a cell of .../bad/brubru.gds
  DRC REFERENCE FAIL: apart: sg13g2_IOPadIn at (-0.62,0;80.62,180) abuts none of
    bondpad_70x70 at (5,-80;75,-10)
  DRC REFERENCE FAIL: no cell sg13g2_IOPadNone in .../sg13g2_io/gds/sg13g2_io.gds

The targets ran with the command line's folders pointed at this run's
report and R13's clean-checkout build, because of the rebuild of section 1.

7 Open and not decided
======================

* The two reference cases of section 5 were run by hand with the same
  command; ``make drc-reference`` holds them among its cases.
* Antenna rules were not run (the runner leaves them out by default).
* M2.c1 is put down to the deck's hierarchical mode on the evidence of
  section 2. The chip itself was not run in flat mode.
* Pad.fR, Pad.d1R and Pad.kR are recommended rules that the kit's own pad
  cells and the platform's bond pad break as drawn. Whether the bonding of
  the package needs their distances is not decided here.
* The peak memory of four jobs together was not measured.
