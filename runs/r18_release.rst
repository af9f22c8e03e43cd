.. ============================================================================
.. r18_release.rst : revision C0's power recovery and release 1.6's run
.. ============================================================================

=====================================================================
R18 Revision C0, power recovered at its causes, and release 1.6
=====================================================================

1 Runs
======

Release 1.5 left B0 as the shipping part, drawing 2.355 mW of cell power
parked and 18.089 mW tracking. This record breaks both runs down by
instance, changes C0's clock gating at the causes that the breakdown
names, and makes release 1.6's run from one commit. Runs in the order
made:

========== ============================================================== ==========================================
Run        What                                                           Where
========== ============================================================== ==========================================
R18-trace  R17w's B0: idle and tracking runs by instance, unit, class     ``make b0-do B0_TARGETS="power-trace-idle
           and clock gate                                                 power-trace-track"`` (section 2)
T18a-d     C0's RTL trials to the end of the flow, each traced in both    ``build/trials/c0_*`` (section 4)
           runs
T18e-g     C0's hold repair after routing (section 5)                     ``build/trials/c0_holdeco*``,
                                                                          ``c0_shifthold``
R18w       C0, work build: ``make c0``, sign-off with ``--record``,       ``build/c0``, ``build/signoff/c0_rec``
           ``make c0-scripts``, ``c0-power-trace``, patterns
R18r       C0 at the release bars (``make c0-release``) after R18, in     sections 7 and 9
           its clone
R18x       the kit's extra DRC rules on R18w's GDS                        ``build/drc_extra_c0`` (section 8)
R18        ``make signoff`` from a clean checkout of ``92abf1f``          section 9, ``runs/r18_signoff.txt``
========== ============================================================== ==========================================

2 Power of B0
=============

The traces read each run's activity of every pin, as the power-ratio run
does, at the typical corner with the flow's extraction
(``checks/instance_power.tcl``), and ``checks/power_breakdown.py`` sums
the instances. The tracking run's main lines were these:

.. code-block:: text

   Class              Cells  Internal Switching   Leakage  Total mW  Share
   clock tree          1854    1.9958    3.8505    0.0006    5.8468  23.8%
   flop                8996   10.0170    0.2003    0.0062   10.2236  41.5%
   logic              31522    0.6353    1.1169    0.0040    1.7562   7.1%

   Flops by the gate that clocks them                       Flops       mW
   u_core.gen_lane[*].u_lane.u_clock_gate.u_cell             1216   6.3197
   u_core.gen_lane[*].u_lane.u_advance_gate.u_cell            678   1.4798

   Clock tree by gate                              Level    Cells       mW
   u_core.gen_lane[*].u_lane.u_clock_gate.u_cell   leaves     201   2.3533
   u_core.gen_lane[*].u_lane.u_clock_gate.u_cell   above       87   1.6103

Of the 1,216 flops of each lane on the lane clock, 960 are the three
correlators' accumulators and the unblanked count, which add zero whenever
the stage-1 flag ``integrated`` is clear. The idle run's lines:

.. code-block:: text

   clock tree          1854    0.3076    0.5427    0.0006    0.8510  16.1%
   clock gate           117    0.1133    0.0030    0.0000    0.1163   2.2%
   flop                8996    1.1823    0.0416    0.0060    1.2299  23.3%
   core_clk (no gate)                              leaves      62   0.4483
   core_clk (no gate)                              above       36   0.3336
   core_clk (no gate) flops                                   230   0.5805

Parked, the core clock's tree ahead of the root gates ran at 0.78 mW: 98
cells for 112 sinks (62 flops and about 50 root gates), built 10 to 11
levels deep because the tree builder balances every branch against the
deepest registers (CTS-0927, 2.1 ns). The flops clocked in every cycle
were the low 16 bits of the cycle count (94 uW), the sample FIFO's read
side (about 120 uW), the synchronizers and single valid flags; the sample
capture, FIFO, detector and timebase took 0.45 mW of flops at the sample
rate.

3 Changes
=========

``flow/c0/power_c0.patch`` holds every change, each from a line of
section 2; ``doc/spec.rst`` 18.3 gives the enables and their reasons. The
gains below are the traces of R18w against R18-trace, in mW.

=========================================== ================== ============== ==============
Change                                      Unit               Tracking       Idle
=========================================== ================== ============== ==============
Accumulator gate in each lane               lane correlators   4.949 to 1.109 no change
                                            clock tree         5.847 to 3.676
Middle bits of the cycle count, the upper   timebase           0.213 to 0.171 0.213 to 0.173
half's gate behind them
Entry gates behind the history gate         pulse detector     0.255 to 0.236 0.309 to 0.289
Result and response gates behind the        register file      0.108 to 0.110 0.092 to 0.080
command gate
Track gate in front of the lanes', engine's clock gates        0.239 to 0.246 0.116 to 0.089
and measurement path's gates
Sample FIFO's read and copy registers gated sample FIFO        0.353 to 0.315 0.375 to 0.338
All cells                                                      18.089 to      2.355 to 2.089
                                                               11.596
=========================================== ================== ============== ==============

The core clock's ungated tree fell from 98 cells and 0.78 mW to 93 cells
and 0.60 mW parked. Tracking rose by 0.21 mW from T18a to T18c, the cost of
the track gate's extra level (1,883 to 2,002 tree cells).

4 Idle ratio
============

With the accumulator gate tracking fell to 11.40 mW (T18a), by 6.7 mW
against the plan's 3.9 mW, since the pulsed windows leave most strobes
blanked and the accumulators rest then too. The ratio then asked for an
idle power of 1.71 mW. Three attempts were traced:

============================================ ========= ========= ====== =====================================
Trial                                        Idle mW   Track mW  Ratio  Result
============================================ ========= ========= ====== =====================================
T18a accumulator gate, middle bits           2.307     11.399    20.2%  kept
T18b T18a, root gates to the centre of the   2.361     11.574    20.4%  not kept: 43 gates moved 183 um on
core clock's sinks (flow)                                               average; the ungated tree grew from
                                                                        96 to 139 cells, balanced to the
                                                                        gathered gates' deep branches
T18c T18a, root gates behind parents, FIFO   2.082     11.608    17.9%  kept
registers gated (RTL)
T18d T18c, the lane's gates beside its own   2.228     10.722    20.8%  not kept: insertion 2.05 to 2.61 ns
rather than behind it (RTL)                                             as before, the ungated tree 0.72 mW
============================================ ========= ========= ====== =====================================

C0 keeps T18c's RTL: idle 2.089 mW (11.3% below B0's), tracking 11.596 mW
(35.9% below), ratio 18.0% against 15%. The miss stands in
``signoff/pending`` as ``c0-scripts:power-ratio``; the rest of the idle
power is the core clock's ungated tree (0.60 mW), which reaches the SRAMs'
clock pins (kept as B0's) and the synchronizers at their pads and is
balanced to the lanes' 2.1 to 2.6 ns insertion, and the sample path,
which runs while parked.

5 Hold
======

R18's first C0 build (tree repair margin 0.13 ns, as first set) signed off
with +0.033 ns of hold at the fast corner (``smp_q[0]`` into the sample
FIFO) and +0.050 ns in the scan modes (the ring port's command register
into the register file), and 2,080 hold buffers. The deeper tree is the
cause: with the constraints' 5% derates each nanosecond of insertion costs
about 0.1 ns of hold on a short path.

============================================ ====================================================
Trial                                        Result
============================================ ====================================================
T18e tree margin 0.13 ns, routed repair      the router stopped with an internal error (an index
                                             out of bounds in its buffer site search)
T18f margin 0.10 ns, routed repair in the    hold +0.089 ns functional, +0.047 ns scan modes,
functional mode                              setup +0.153 ns, 928,301 um2
second repair in the shift or capture mode   stopped with the same error in every order tried,
(same run, next run, either order)           ``tools/logs/routed_hold_crash.log``
T18g margin 0.10 ns, routed repair in the    hold +0.090 ns in every mode at the fast corner,
shift mode, sample bus aimed 0.15 ns early   setup +0.183 ns, 929,040 um2
============================================ ====================================================

C0 keeps T18g (``tools/routed_hold.mk``, ``constraints/inputs_layout_c0.sdc``).
The shift mode's single test clock times the functional mode's short paths
and the crossings that the layout's constraints leave without hold; the
sample bus, false in that mode, gets its margin from the layout's own
repair.

6 C0 against B0
===============

B0's figures are R17's, C0's R18w's, which the release run reproduces
(section 9). The sign-off's own figures unless a script is named.

========================================== ===================== =====================
Figure                                     B0, R17               C0, R18w
========================================== ===================== =====================
Synthesized cells, registers               35,831, 8,891         35,883, 8,891
Placed cells                               45,313                46,734
Cell area (placement figure)               919,924 um2           929,036 um2 (+0.99%)
Die                                        2,098 um,             2,098 um,
                                           4,401,604 um2         4,401,604 um2
Utilization (cells and macros over core)   74.26%                74.74%
Setup, func and bist, slow                 +0.210 ns             +0.183 ns
Setup, capture and shift, slow             +0.310, +0.662 ns     +0.300, +1.466 ns
Hold, fast and slow, every mode            +0.056, +0.205 ns     +0.090, +0.303 ns
Virus power, of it the clock               77.26, 9.83 mW        72.17, 8.31 mW
Leakage                                    0.0121 mW             0.0123 mW
Idle and tracking cell power (power-ratio) 2.355, 18.089 mW      2.089, 11.596 mW
                                           (13.0%)               (18.0%)
Static IR drop at virus power, VDD, VSS    0.464%, 0.325%        0.418%, 0.302%
Insertion, slow and fast (clock-report)    2.17, 0.92 ns         2.57, 1.10 ns
Skew, slow and fast (clock-report)         0.52, 0.20 ns         0.51, 0.28 ns
Hold buffers (clock-report)                1.14%                 1.97%
Clock tree cells, clock gates              1,854, 117            2,002, 127
GatPoly, Metal2 global density             15.50%, 35.27%        15.44%, 35.27%
Wire length, vias                          2,692,489 um, 366,290 2,740,119 um, 370,871
Stuck-at test coverage (fault coverage)    96.29% (91.22%)       96.52% (91.53%)
Patterns, test time at 25 MHz              2,375, 214.0 ms       2,433, 219.2 ms
Bits compared by parallel load             21,401,125            21,923,763
Sampled faults failing their pattern       1,000 of 1,000        1,000 of 1,000
Mutants by the design bench (all, control) 26 of 30, 19 of 20    25 of 30, 19 of 20
Farthest site from a spare group           142.9 um              142.9 um
Largest clock leaf slew (leaf guard)       0.151 ns              0.152 ns (guard 0.216)
========================================== ===================== =====================

C0's final DEF is ``73f1d713...`` and its routed netlist ``93c0eeef...``.

7 Proof, benches and mutants
============================

The RTL proof of C0's power change against B0's RTL (``make
c0-power-proof``) ends with no answer after 546 s of its 600 s budget and
fails (a run with a 3,000 s budget ended the same way after 2,397 s), and
its bad input, the accumulate gate opened by the strobe, ends
with no answer too (``doc/spec.rst`` 18.4): a listed miss. The counter
bits behind the middle gate and every nested gate are proved; the 864
accumulator bits stay open, since the checker does not show the invariant
that a cleared stage-1 flag leaves a zero sample on a step.

The clock-edge bench (``make c0-edges``, in ``make ci``) passed on C0's
RTL in the tracking, idle and core-reset runs, with every count equal to
its expectation, among them:

.. code-block:: text

   track:      accumulate_clk[0..5] 3007/648/1143/1187/1187/1120 expected = counted
               track_clk 19001 to 19019 expected, 19003 counted; engine_clk 131 = 131
   idle:       track_clk 55 = 55 and engine_clk 55 = 55 (resets only); middle_clk 961 = 961
   reset_core: middle_clk 4940 = 4940, engine_clk 897 = 897

Each new enable tied high and B0's arbiter survivor fail it (``make
c0-edges-bad-input``): ``accumulate_clk[0] 3007 19003``, ``middle_clk 961
14560``, ``track_clk 55 14560``, ``read_clk 4519 14560``, ``seen_clk 4513
14560``, ``engine_clk 55 14560``. No run fills the sample FIFO or parks a
lane with a dump pending, so the seen gate's drop terms and the track
gate's busy terms are not exercised by it.

B0's surviving mutants got a bench of their own in new files
(``tests/survivors_tb.sv``, through the pins only, in ``make ci``), each
shown on its mutant in a copy of B0's RTL: the held ring command catches
the ring port's ``accept`` inverted (107), the test-mode record words catch
the bank-1 bypass read-data bit (20), and the faulty-memory runs already
catch bit 16 of the BIST compare (10) once extra benches count. With the
extra benches B0's sign-off scores 28 of 30 and 20 of 20; at the release
bars only the design bench counts (26 of 30, 19 of 20). ``spine_valid``
without its reset (0) changes nothing at the pins under the specified
reset, which holds the lanes in reset for the edge that clears it, and no
test through the pins catches it; lane 4's dump request in the busy term
(15) changes power alone and the clock-edge bench catches it. The bypass
bench's checks run on the routed netlists by their own names
(``tests/bypass_netlist_tb.sv``): they pass on B0's and C0's and fail on a
copy with one read-data bit inverted and on one without a probed flop.

C0's draw is B0's: 25 of 30 and 19 of 20 by the design bench. Mutant 26,
the ring port's done synchronizer without its reset, which R17's sign-off
found equivalent on B0, is not decided on C0 within the sign-off's
budget; the same proof on its miter (``dprove`` after ``&scorr``) ran out
of 600 s of CPU. At the release bars C0 therefore misses the mutant bar by
one (R18r).

8 Extra DRC rules on C0 (R18x)
==============================

The kit's DRC runner with its extra rules ran on R18w's GDS
(``build/c0/brubru.gds``) with ``--mp=2 --density_thr=2`` on cores 13 and
14, from 16:28 to 18:29 UTC (1:56:19 wall for the runner, 7.7 GB peak),
beside the release run (``make drc-reference-b0-south drc-extra-b0`` with
``DRC_B0_GDS``, ``DRC_B0_DIR`` and ``DRC_B0_BACK`` set to C0's files). C0's
south edge, drawn from the kit's cells at C0's places, is the reference
layout of B0's (398 markers, all in kit cells).

``drc_classes.py`` classed the markers against A1's references and that
one: 4,486 markers in 55 rows, as for B0, every row shown by a reference
layout of kit cells alone and none in the design's own wiring or fill. The
main rows are metal1_pin_Offgrid (3,084, in the SRAM macros and the 30 mA
pads' clamps), Pad.kR (576, the bond pads' own cell), Pad.fR on six metal
layers (765, pad cells beside their bond pads), Pad.d1R (57, the south
edge's bond pads, fillers and pad cells) and M2.c1 (4, a two-port SRAM's
row decoder). GFil.j has no marker, and ``fill-rules`` passes its 15
filler rules on the same GDS. The sign-off's back-end report holds the 765
Pad.fR markers inside black boxes, classed the same way.

9 Release run (R18)
===================

A fresh clone of commit ``92abf1f`` in ``/var/cache/rel16`` with an empty
``build/`` ran ``make signoff`` from 16:27:40 to 19:09:09 UTC (161 min 29 s,
within the three and a half hours asked; ``runs/r18_signoff.txt``). The
lanes ran as ``make signoff`` sets them (sign-offs on cores 0 to 7, eight
jobs; builds on 7 to 14, C0 after B0 on four threads; scripts on 12 to 14;
patterns on 8 to 11, four jobs). The kit's extra DRC run of R18x shared
cores 13 and 14 until 18:29, and ``make ci`` in another clone ran beside
the last hour (section 10). Every part passed:

============== ============================================= ========
Part           Result                                        Ended
============== ============================================= ========
release-builds releases 1.0 and 1.1 built to GDS             16:35:00
release-1.0    SIGNOFF PASS brubru: 29 passed
scripts-1.0    passed                                        17:00:19
builds         A0, A1, B0 and C0 built to GDS                17:05:59
release-1.1    SIGNOFF PASS brubru-eco: 30 passed
released-defs  the five released final DEFs equal            17:14:12
               ``signoff/released_defs.sha256``
scripts-1.1    passed                                        17:16:55
A0             SIGNOFF PASS brubru-compact-a0: 29 passed
scripts-A0     passed                                        17:39:14
patterns-A0    checks passed                                 17:41:53
A1             SIGNOFF PASS brubru-compact-a1: 30 passed
scripts-A1     passed                                        18:00:23
B0 (--release) SIGNOFF PASS brubru-compact-b0: 29 passed,
               ``record`` 22 of 22
scripts-B0     passed, the bypass bench on the routed        18:14:39
               netlist and the leaf guard among them
patterns-A1    checks passed                                 18:15:03
C0             SIGNOFF PASS brubru-compact-c0: 29 passed,
               ``record`` 22 of 22
scripts-C0     passed; the power ratio fails (18.0%) and is  18:35:53
               open, listed in ``signoff/pending``
patterns-B0    checks passed                                 18:40:27
patterns-C0    96.52%, 2,433 patterns, checks passed         19:09:09
============== ============================================= ========

A1's metal change ran again, its script's leaf guard now a setting, and
gave A1's released DEF. Final DEFs (SHA-256):

=========== ====================================================================
Die         ``6_final.def``
=========== ====================================================================
Release 1.0 ``2ae30d643ad0c3cde2be0f49ad760c9070745176c51bdc5bebf498763e4b2743``
Release 1.1 ``303a37799dd5d36e339508448e5bd9aa859d2c4ac13e95ac761f614df2fcc549``
A0          ``72f45b7ebf32a40f68744307554629fd0c9876c0ad734075d2e5f3e43bba1725``
A1          ``e990a0374a8147f3cd66301098c838f739e5e94e87f88180305dbdb20bf60934``
B0          ``9dc95e885e2adc3f64caf45099a6af830e72ba7fb1679c31d1020835f164d014``
C0          ``73f1d7134311b3795b6622d259be403bf872c8841a08b3d1563b36badda250d7``
=========== ====================================================================

C0's final DEF and routed netlist (``93c0eeef...``) equal the work
build's (R18w), and C0's scripts and patterns in the release run gave the
figures of section 6: power ratio 18.0% (2.089/11.596 mW), listed open;
clock report insertion 2.57/1.10 ns and skew 0.509/0.280 ns, hold buffers
2,139 cells, 1.97%; scan shift, four-state reset, BIST with 13 stuck-bit
runs; TopMetal2 spacing; 15 filler rules; signal layers; spare distance
142.9 um at most and the spare list as inserted; tie clusters at most 8
loads within 46.0 um; pad pitch; area 929,036.3 um2
(``runs/r18_area_c0.rst``); the interrupt bench on the routed netlist with
``REVISION`` 0xC0; the bypass bench on the routed netlist and its bad
inputs; the leaf guard at 0.216 ns (worst leaf 0.152 ns); IR maps 0.418%
VDD and 0.302% VSS (``runs/r18_ir_vdd.png``, ``runs/r18_ir_vss.png``,
against B0's ``runs/r17_ir_*.png``). C0's patterns: test coverage 96.52%
(fault coverage 91.53%), 2,433 patterns, 219.2 ms at 25 MHz, 21,923,763
bits by parallel load, none wrong, 1,000 of 1,000 sampled faults fail
their pattern, and the bad files fail. The power traces of both runs
(``make c0-power-trace``) ran in the scripts lane. ``make c0-views`` in
the work build wrote C0's hand-off views into ``build/views-c0`` with
``spares.csv``.

``make c0-release`` then ran C0's sign-off at the release bars in the same
clone, from 19:14:44 to 19:27:48 UTC (R18r). It ends SIGNOFF FAIL on one
check: the mutants, 25 of 30 caught by the design bench (83.3%, at least
85% asked; two others proved equivalent), with the survivors ``spine_valid``
never reset, bit 16 of the BIST compare, lane 4's dump request in the
arbiter's busy term, the bank-1 bypass read-data bit and the ring port's
done synchronizer without its reset, and 19 of 20 in control (the ring
port's ``accept``). Its other 28 checks pass, ``record`` 22 of 22 among
them (section 7).

10 Not met, not run
===================

* C0's idle cell power is 18.0% of its tracking power, against 15%, after
  three attempts (section 4); listed in ``signoff/pending``. B0 stays the
  part that ships.
* C0's sign-off at the release bars fails its mutant check, 25 of 30 by the
  design bench against 26 (R18r, section 9).
* The RTL proof of C0's change against B0's and its bad input end with no
  answer (section 7); ``make c0-power-proof`` fails and is not in ``make ci``.
* C0's cell area is 0.99% above B0's, within 1% by 83 um2.
* The routed hold repair runs in one mode; a second stopped the router
  (section 5).
* The clock-edge bench does not exercise the seen gate's drop terms or the
  track gate's busy terms; spine_valid's lost reset stays a survivor of
  B0's and C0's draws.
* The north-west spare groups take their clocks from gates whose nearest
  registers lie 339 and 398 um away: no domain that closes while parked
  has registers in that corner.

``make ci`` (``.ci/run`` with an empty HOME) passed in a fresh clone of
``21d9899``, which adds records to ``92abf1f`` and the proof target that
``make ci`` does not run, from 18:40:25 to 18:57:32 UTC (17 min 7 s).
