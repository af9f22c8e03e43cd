.. ============================================================================
.. r14_patterns.rst : release 1.3, stuck-at patterns of the compact die
.. ============================================================================

=====================================================
R14 Release 1.3, stuck-at patterns of the compact die
=====================================================

1 Change
========

Release 1.3 gives the compact die stuck-at scan patterns, made for and
checked on its routed netlist, with a coverage figure by class and by unit
(``doc/spec.rst`` section 15). The pattern flow is the project's own
(``dft/``): a test model of one test cycle built from the routed netlist and
the kit's Liberty, the fault list, structural classes, a traced chain order,
chain test and capture fault simulation, random patterns and the patterns
of the generator quaigh 0.0.5 (from crates.io, built by ``make
dft-generator``), and reverse-order compaction. ``make signoff`` runs it
after the compact die's sign-off and scripts (``dft-atpg``, which fails
below 95% test coverage) and then its checks (``dft-checks``).

The analysis of release 1.2's netlist found a shortfall that only a design
change removes (section 2), so the compact die gained a test-mode bypass of
its SRAMs (``flow/compact/memory_bypass.patch``) and was implemented and
signed off again. Releases 1.0 and 1.1 are unchanged.

Run R14 is ``make signoff`` in a fresh clone of commit ``5cd5b9d`` with an
empty build folder (79 minutes): releases 1.0, 1.1 and 1.3 ended SIGNOFF
PASS (30, 31 and 30 checks), every project script passed on each layout,
and ``dft-atpg`` and ``dft-checks`` passed. ``signoff run
signoff/brubru_compact.toml --release`` then passed on the same build (30
checks, lock included, 13 minutes), and ``make compact-views`` wrote the
compact die's views. The verdict lines, the script results and the
checksums of the views, pattern files and final DEFs are in
``runs/r14_signoff.txt``. The coverage report, fault list and patterns of
the clean run are byte for byte those of two earlier runs of the work build
at four threads each.

2 Release 1.2's netlist
=======================

Before any pattern was made, the structural classes of release 1.2's routed
netlist were counted (8,919 flops, 320,442 faults, 240,041 after
collapsing). On the collapsed list, 13,738 faults lay only behind the SRAMs
and 2,008 only behind the held resets. A full run with 4,096 random patterns
and the generator on 16 partitions then gave the following classes::

  DT-ATPG           202690    63.25
  DT-CHAIN           82789    25.84
  UT-TIED             9168     2.86
  BL-MEMORY          19365     6.04
  BL-RESET            2387     0.74
  ND                  4043     1.26
  test coverage  91.71%

The blocked classes alone hold test coverage under 92.6%. Most of
BL-MEMORY is logic downstream of the read data of the register file,
measurement output, memory BIST and SRAM wrappers, and the strobes and
BIST paths that only feed the macros. Neither more patterns nor another
generator can reach these faults, so the first attempt at the target
stopped there and the second was the design change. That run used the
analysis before two later corrections, the constant-aware memory shadow
(which cannot differ on a netlist without a test-mode path around the
macros) and the sorted pin maps of section 5.

3 Memory bypass
===============

Each of the eight SRAM ports got a bypass register (``rtl/sram_bypass.sv``),
which drives the read data in test mode and captures the XOR of all the
port's inputs, behind a clock gate enabled by ``test_mode`` and tested by
``scan_en``. The patch applies on top of release 1.1's copy in
``build/compact/src`` (``make compact-source``), with its own design file
``flow/compact/design.json``, which the sign-off, the equivalence proof and
the testbench runs read. The flow is unchanged. The floorplan rule of
section 8.5 then gave a 2,148 um die::

  floorplan: cells 932977 um2 (tie cells 60913 um2 of it), macros 477871 um2
  floorplan: core side 1421.28 um at 70%, die side 2148 um, die area 4613904 um2
  floorplan: utilization at this side 69.84%

The compact die's goal ``die_area_um2`` moved to 4,613,904 um2 with it. The
sign-off and the project's scripts give the figures of the following table
against R13.

================================== ======================== ========================
Figure                             Release 1.3 (R14)        Release 1.2 (R13)
================================== ======================== ========================
Synthesized cells                  37,959                   35,664
Flops, all on the chains           9,239                    8,919
Die                                2,148 um, 4,613,904 um2  2,125 um, 4,515,625 um2
Utilization, routed                70.9%                    71.1%
Setup, slow (func, bist)           +0.141 ns                +0.246 ns
Setup, slow (capture / shift)      +0.209 / +0.612 ns       +0.246 / +1.475 ns
Hold, fast / slow                  +0.015 / +0.071 ns       +0.055 / +0.187 ns
Virus power                        82.49 mW                 82.04 mW
IR drop, VDD / VSS                 0.513% / 0.364%          0.498% / 0.372%
Idle / tracking cell power         2.782 / 19.336 mW, 14.4% 2.427 / 19.031 mW, 12.8%
Insertion delay, slow / fast       1.77-2.05 / 0.77-0.87 ns 1.97 / 0.86 ns (max)
Skew, slow / fast                  0.277 / 0.099 ns         0.29 / 0.13 ns
Hold buffers                       0.99% (863 cells)        1.00% (805 cells)
Global GatPoly / Metal2 density    15.51% / 35.43%          15.31% / 35.69%
Sparsest Metal2 window             26.84%                   27.1%
Signal nets above Metal5           0 of 47,354              0 of 44,423
Mutants, all / control             28 of 30 / 19 of 20      28 of 30 / 19 of 20
Mutants at ``--release``           27 of 30 / 19 of 20      27 of 30 / 19 of 20
================================== ======================== ========================

The bypass costs timing and idle power. The worst setup path of the
functional modes now ends at a read data register behind the bypass mux,
and hold at the fast corner fell to +15 ps on a path into a loop-state
macro's data input, both still met. The idle ratio rose by 1.6 points
toward its limit of 15%: the eight clock gates and the larger tree are
clocked in operation although the bypass registers are not. GatPoly
density gained 0.2 points from the larger die. The virus IR maps of both rails
are ``runs/r14_ir_vdd.png`` and ``runs/r14_ir_vss.png``; the worst drop lies
near the core's centre at (1141.6, 1175.9) um, by the root clock gates, and
no strap was needed.

4 Generator
===========

The generator was first run on the whole netlist as one process (case T3),
on the cones of the 15,109 faults that the random patterns left when the
chain test is skipped: 9,619
inputs, 9,060 outputs and 1,088,112 of its own faults (300,737 unique). Its
memory grew to 3.3 GB after 4 minutes, 5.7 GB after 11 and 11.9 GB after
29, and it had not finished when it was stopped at 40 minutes. The flow
therefore splits the observed points that the remaining faults reach into
16 partitions of consecutive points, writes the fan-in cone of each as a
``.bench`` file with every test-mode constant folded in and every point
behind an SRAM output removed, and runs one single-threaded process for
each, eight at a time, with seed 1. The runs are given in the following
table, from the clean run's ``summary.txt``.

========= ====== ======== ====== ========== =====================
Partition Inputs Patterns Time   Peak RSS   Own faults detected
========= ====== ======== ====== ========== =====================
0         896    572      14.5 s 161 MB     11,725 of 13,743
1         1,022  807      17.7 s 241 MB     11,937 of 13,989
2         901    535      14.1 s 164 MB     11,314 of 13,340
3         925    517      13.6 s 142 MB     11,257 of 13,275
4         885    510      13.1 s 135 MB     10,868 of 12,874
5         1,291  218      10.4 s 41 MB      8,677 of 10,770
6         1,634  171      12.6 s 51 MB      10,070 of 12,305
7         781    344      18.2 s 98 MB      17,360 of 19,331
8         831    228      20.1 s 100 MB     18,999 of 21,025
9         827    367      23.8 s 102 MB     18,987 of 21,177
10        730    314      10.2 s 52 MB      7,233 of 9,373
11        1,705  234      15.1 s 63 MB      10,998 of 13,083
12        2,296  830      38.0 s 428 MB     14,832 of 17,913
13        629    489      13.1 s 93 MB      7,969 of 10,616
14        543    468      8.0 s  60 MB      6,477 of 8,602
15        1,548  1,156    29.0 s 269 MB     13,200 of 16,093
========= ====== ======== ====== ========== =====================

The generator's own counts are on its own primitive nodes, with the
constants folded, and are not the figure. Of its 7,760 patterns the
project's fault simulation kept 2,335, which detected 12,296 more faults.
The generator proves by SAT that it cannot detect the rest of its own
faults, but the project does not map those proofs onto its own list, so
none of its faults is claimed redundant. Compaction then kept 2,381 of the
3,654 random and generated patterns. The whole run took 458 s on eight
cores.

5 Coverage
==========

The classes on the routed netlist of release 1.3 are given in the
following table (``coverage.rpt``).

=============== ========== ======== ============ ========
Class           Faults     Share    Collapsed    Share
=============== ========== ======== ============ ========
DT-ATPG         229,916    67.53%   157,095      61.75%
DT-CHAIN        86,549     25.42%   79,194       31.13%
UT-TIED         11,769     3.46%    10,937       4.30%
UT-UNUSED       0                   0
UT-REDUNDANT    0                   0
BL-MEMORY       5,141      1.51%    2,282        0.90%
BL-RESET        2,470      0.73%    2,024        0.80%
ND              4,611      1.35%    2,882        1.13%
All             340,456             254,414
=============== ========== ======== ============ ========

Test coverage is 96.28% (97.05% on the collapsed list) and fault coverage
92.95%, with 2,381 patterns. Of the chain test's detections, 51,995 were
made from an unknown power-up state and 27,199 more from both an all-0 and
an all-1 state (collapsed). Only 7 faults that reach the chains were left
to the capture patterns, whose detection assumes an intact load and unload.
Test coverage by unit is given in the following table.

======================== ======== ======= ======== ====== ====== ====== ======
Unit                     Faults   DT-ATPG DT-CHAIN UT     BL     ND     Test
======================== ======== ======= ======== ====== ====== ====== ======
gen_lane[0] to [5]       127,720  85,114  35,458   4,779  151    2,218  98.07%
u_loop_engine            75,324   62,547  10,441   1,559  45     732    98.95%
u_meas_fifo              30,014   21,077  7,688    994    105    150    99.12%
u_reg_file               29,828   18,801  8,590    481    1,405  551    93.33%
u_dump_arbiter           21,102   14,104  6,074    734    13     177    99.07%
clock network            8,560    12      8,530    12     0      6      99.93%
u_mem_bist               8,102    5,112   410      947    1,386  247    77.18%
SRAM wrappers (6)        16,284   8,608   2,650    1,210  3,740  76     74.68%
u_meas_output            4,766    3,032   814      669    93     158    93.87%
u_pulse_detector         4,584    2,932   1,357    20     200    75     93.97%
u_ring_port              4,104    2,837   1,026    61     111    69     95.55%
others                   10,068   5,740   3,511    303    362    152    94.74%
All                      340,456  229,916 86,549   11,769 7,611  4,611  96.28%
======================== ======== ======= ======== ====== ====== ====== ======

"Others" are the schedule sequencer, sample broadcast, sample FIFO,
timebase, the reset units, the two root clock gates and the chip top. The
units with the lowest coverage are those at the macros: the read strobes,
BIST paths and write masks that only enter a macro stay BL-MEMORY, since
the bypass observes the port's inputs but not the strobes derived from them
inside the wrapper. BL-RESET holds the reset synchronizers and the reset
trees stuck at their inactive value, which the test holds. Of ND, 2,218
are in the lanes' correlators and NCOs and 732 in the loop engine; the
generator found no pattern for any of them, and none was proved redundant
on the project's own model.

6 Checks of the patterns
========================

The checks of case T2 ran on the routed netlist with the kit's cell models,
zero delay, as in the following table.

======================== ============================================================= ======
Check                    What ran                                                      Result
======================== ============================================================= ======
``dft-stil``             STIL program, 5,509,429 cycles, 220.4 ms at 25 MHz             PASS
``dft-serial``           chain test and 2 patterns through the pins                     PASS
``dft-parallel``         every pattern by parallel load, 22,040,917 bits compared      PASS
``dft-inject``           1,000 sampled detected faults forced in their cells            PASS
``dft-bad-patterns``     flipped unload bit, exchanged chains, short load, unknown     PASS
                         line, undetectable fault: each fails for its reason
======================== ============================================================= ======

Every one of the 1,000 sampled faults made its named pattern, or the chain
test, fail: 709 capture faults and 291 chain faults, 620 of them branch
faults on a net whose other loads stay good. The simulator carries a force on a cell's input port to the
whole net, as ``dft/force_probe_tb.sv`` shows, so a branch fault is forced
inside its cell: on the model's own ``delayed_`` wire for flops, latches
and clock gates, and for a combinational cell by forcing its output to its
Liberty function with the pin stuck. The serial check ran all 419 patterns
of an earlier pattern file once (3,734,942 strobes, none wrong), and runs 2
in ``make signoff``.

7 Extra DRC rules
=================

The kit's deck with its extra rules ran once on the compact die, outside
``make signoff`` (case T5). Its classes and reference layouts are in
``runs/r14_drc_extra.rst``.

8 Releases 1.0 and 1.1
======================

The final DEFs of the three dies compare with R13's as in the following
table.

========================= ================ ================ ==============
Die                       R13              R14              Equal
========================= ================ ================ ==============
Release 1.0               ``2ae30d64...``  ``2ae30d64...``  yes
Release 1.1 (ECO)         ``303a3779...``  ``303a3779...``  yes
Compact die               ``aa1494ce...``  ``a0df79c4...``  no, the bypass
========================= ================ ================ ==============

The compact die's DEF of the clean checkout equals that of the work build
on which the figures of section 3 and the extra-rule run were first read.

The fill profile now enters only the stream stage's stamp. After the
change the compact die was built once more (its stamps had changed) and
gave R13's DEF; with ``BRUBRU_FILL=standard`` every stage to ``final`` then
reported its inputs unchanged.

9 Not run and weaknesses
========================

* No fault is classed UT-REDUNDANT: the generator's proofs are on its own
  model, and the project has no proof of its own.
* A capture detection assumes that load and unload work; 7 faults that
  reach the chains are counted by capture patterns alone.
* The flop's asynchronous reset acts at the capture edge in the test model,
  not at once; faults that assert a reset are caught by the chain test.
* The chain test's detections from known power-up states are from two
  states (all 0, all 1), not every state.
* The parallel check loads the flops by forcing their data mux, so it does
  not exercise shift, which the serial check does for 2 patterns.
* The patterns file carries no checksum of its netlist; the checks compare
  the scan flop count only.
* Timing of the bypass is signed off with the rest, but no at-speed
  (transition) patterns are made.
* One mutant of the bypass survives the sign-off's benches: a read data bit
  of ``u_meas_bank1``'s bypass register inverted at the test-mode mux. The
  design bench never sets ``test_mode``. ``make bypass-sim``
  (``tests/bypass_tb.sv``, in ``make ci``) runs the RTL in test mode and
  fails on an inverted bypass register (``bypass-sim-bad-input``, 1,596
  mismatches), but as an extra bench of the sign-off it did not build in
  the mutant runs, which take the flattened design, so it does not count
  there. The mutant draw of the compact die now leaves 28 of 30 with the
  stuck-bit bench and 27 of 30 at ``--release``, within the bar of 26.
