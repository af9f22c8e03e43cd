.. ============================================================================
.. spec.rst : Brubru-PTR specification and implementation plan
.. ============================================================================

========================
Brubru-PTR specification
========================

1 Design
========

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. Pseudolites there send short pulses in assigned time
slots, so that a near transmitter does not jam distant ones. The chip takes
4-bit I and Q samples at 40.92 MS/s from a separate RF chip, tracks up to
``CHANNELS`` pseudolites in parallel lanes, closes their carrier and code
loops in one shared loop engine, and streams one measurement record per
lane and epoch to the host. The host configures it over a daisy-chained
serial register ring.

The chip is one flat level, ``brubru``, built in IHP SG13G2 for 133 MHz at
the slow corner (1.08 V, 125 C). It holds the pad ring and one instance of
``brubru_core``, which contains six SRAM macros and 35,773 standard cells
in the final synthesized netlist (run R08). ``CHANNELS`` is a parameter of
``brubru_core``, set once from the first full synthesis and never
overridden. The first synthesis (run R01) gave 40,526 cells with eight
lanes, 37,455 with seven and 34,075 with six, so ``CHANNELS`` is 6, the
count nearest to the size of about 32,000 cells that the plan gave before
any synthesis.

What is seen at the pins and in the registers is specified in
``interface.rst``. The unit boundaries and internal buses are in
``units.rst``.

2 Data flow
===========

Samples are captured on ``smp_clk`` and cross into the core through an
8-entry asynchronous FIFO. The pulse detector adds a flag to each sample,
and the schedule sequencer adds the slot window word of the current slot.
The sample broadcast registers the stream twice and delivers it with equal
latency to every lane.

Each lane wipes off its carrier, blanks the sample as its window and the
detector flag require, and integrates it into early, prompt and late
accumulators. At the end of each epoch the lane moves its results into dump
registers and requests both the loop engine and the measurement writer.
The dump arbiter grants one lane per cycle. The loop engine forms the
discriminators, normalizes them by the unblanked count, runs the carrier and
code loop filters and reloads the lane's NCO words 9 cycles after the grant.
The measurement writer pairs each lane's record with the engine's
completion, and stores it into the measurement FIFO, from which the output
unit streams bytes on ``meas_data``.

3 Clocks
========

The chip has three asynchronous input clocks and one forwarded output
clock, as in the following table.

============ ============================= ========== ==================================
Clock        Source                        Period     Contents
============ ============================= ========== ==================================
``core_clk`` pad, south                    7.518 ns   all core logic
``smp_clk``  pad, west, from the RF chip   24.437 ns  sample capture, FIFO write side
``ring_clk`` pad, north, from the host     100 ns     ring segment, frame logic, ``irq``
``meas_clk`` ``core_clk`` / 8, east pad    60.144 ns  none inside, forwarded with data
``scan_clk`` ``core_clk`` pad, test mode   40 ns      every flop in shift and capture
============ ============================= ========== ==================================

The core clock runs 24.437 / 7.518 = 3.2505 cycles per sample. The FIFO's
read side delivers a strobe 3 or 4 cycles after the previous one nominally,
and 2 to 5 cycles after it when a pointer synchronizer resolves one cycle
early or late. Every lane stage therefore accepts strobes 2 cycles apart.

4 Resets
========

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-stage synchronizer in its own domain. Where a domain
must also react to another domain's reset, it synchronizes that reset in its
own clock for assertion as well as release and clears its end of the
crossing synchronously. No running domain therefore sees a register change
on an asynchronous edge, and no port accepts a transfer while the logic
behind it is in reset. What each reset clears, what the other domains see
and the minimum lengths are given in ``interface.rst`` section 2.

The minimum lengths follow from the slowest clock that must see the reset.
``rst_n`` must be seen by the ring side, which needs three ``ring_clk``
cycles (300 ns) for its synchronizer and response logic, plus the core's own
synchronizer, so 400 ns is required. ``ring_rst_n`` is seen first by its
own domain (three cycles, 300 ns) and by the core, so 400 ns. ``smp_rst_n``
needs three ``smp_clk`` cycles (73 ns) and three core cycles, so 200 ns
covers it with margin.

In test mode each synchronized reset is taken straight from its pin by a
mux behind the reset wrapper, so scan shift never resets a flop.

5 Modes
=======

The chip has four timing modes, selected by static test pins through case
analysis, as in the following table.

=========== ============= =========== =========== ============================================
Mode        ``test_mode`` ``scan_en`` ``bist_en`` Clocks
=========== ============= =========== =========== ============================================
``func``    0             0           0           ``core_clk``, ``smp_clk``, ``ring_clk``,
                                                  ``meas_clk``
``bist``    0             0           1           as ``func``; March C- at 133 MHz
``shift``   1             1           0           ``scan_clk`` on every domain, four chains
``capture`` 1             0           0           ``scan_clk`` on every domain, functional
                                                  paths between all domains timed together
=========== ============= =========== =========== ============================================

In test mode the ``smp_clk`` and ``ring_clk`` domains are switched to the
``core_clk`` pad by clock muxes behind a wrapper. Capture is timed as its own
mode because a path from a sample-domain flop to a core flop has no hold
check in ``func`` and is blocked by ``scan_en`` in ``shift``, while in
capture both flops take the same edge through different tree branches.

6 Lanes and loop engine
=======================

6.1 Lane pipeline
-----------------

A lane takes the broadcast sample in one register stage, forms the wiped
sample and the blanking decision in the next, and adds into its
accumulators in the third. The NCOs and the code generator advance on the
strobe. Every stage is timed in one core cycle and no multicycle path is
used.

6.2 Loop engine pipeline
------------------------

The engine has a fixed pipeline, as in the following table. The stage
number counts core cycles from the cycle in which the arbiter's grant
register loads.

====== ==================================================================
Stage  Work
====== ==================================================================
0      arbiter grant, first mux level registered per half of the lanes
1      second mux level at the engine input, loop-state read address
2      loop-state data with forwarding, magnitude sums, leading one of c
3      discriminators, reciprocal table (18-bit mantissa and shift)
4, 5   two 18 x 18 normalizing multiplies side by side, two stages each
6      carrier and code loop filters
7      loop-state write, reload words registered
8      reload bus register toward the lanes
9      lane NCO words loaded, completion to the measurement writer
====== ==================================================================

The reload latency is therefore 9 cycles, within the limit of 11. A dump
waits for its grant while other lanes are served, at most ``CHANNELS`` - 1
cycles, and that wait is measured on its own. The latency is not counted
from the epoch end, because one engine that takes one dump per cycle must
queue up to ``CHANNELS`` - 1 dumps that end on one strobe.

6.3 Throughput and the power virus
----------------------------------

With ``CHANNELS`` lanes and an epoch of E samples, the lanes offer
``CHANNELS`` / (3.2505 E) dumps per cycle. A lane's record survives only if
the engine completes its dump before the lane's next epoch ends, which takes
the wait for the grant plus 9 cycles plus the writer's take, about 20
cycles. A short epoch that keeps the engine full therefore leaves no record
to stream. The power virus splits the lanes: ``CHANNELS`` - 1 lanes run an
epoch of 1 sample (1.54 dumps offered per cycle with six lanes, so a dump
waits at the engine in every cycle) and one lane runs an epoch of 16 samples
(52 cycles), whose records fill the FIFO, so the output streams without a
gap. The hold threshold is 1, and the overruns of the short-epoch lanes are
counted rather than treated as lost samples. The virus also runs every lane
at maximum Doppler on full-scale random samples and toggles blanking at
every sample through 1-sample slots. The schedule banks are read once per
sample and the measurement banks once per three cycles, so the power
configuration adds their remaining access power at the full rate.

7 Memories
==========

Every SRAM is a kit macro behind a wrapper, with ``A_DLY`` and ``B_DLY``
tied to 1 and its BIST port driven by ``mem_bist``. The macros are listed in
the following table.

==================================== =================================== =============== ===============================
Instance                             Macro                               Size (um)       Use
==================================== =================================== =============== ===============================
``u_sched_bank0``, ``u_sched_bank1`` ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 416.64 x 118.78 slot patterns, double-buffered
``u_loop_state0``, ``u_loop_state1`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 702.83 x 136.97 Wc and Wk, read A, write B
``u_meas_bank0``, ``u_meas_bank1``   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 784.48 x 118.78 measurement FIFO, word pairs
==================================== =================================== =============== ===============================

The six macros cover 0.478 mm2.

8 Floorplan
===========

8.1 Outline
-----------

The core is square. Its area is the standard-cell area of the first full
synthesis with scan flops, plus the macro area, over the starting
utilization of 52%. The pad ring takes 320 um on each side (a 180 um pad
cell and 140 um for the bond pad and seal ring), so the die side is the
core side plus 640 um plus the core ring and its clearance. The numbers of
the frozen outline are in section 8.4.

8.2 Placement
-------------

The macros and units are placed from the data flow:

* The loop-state SRAMs sit side by side along the south core edge with
  their pins facing north, flush with the edge and 40 um apart, and the
  loop engine sits directly above them.
* The lanes fill the center in two rows along a west-to-east broadcast
  spine, with their dump and reload buses running south to the engine.
* The sample capture, FIFO and detector sit at the middle of the west edge,
  next to the sample pads.
* Schedule bank 0 sits at the west end of the north edge and bank 1 on the
  upper west edge, rotated, with pins toward the corner between them, where
  the sequencer and register file sit. The ring port sits near the north
  pads.
* Measurement bank 1 sits at the east end of the north edge and bank 0 on
  the east edge below it, rotated, with pins toward the corner between them,
  where the writer and output unit sit near the east pads.
* Macros keep at least 40 um toward the logic and between each other, and
  the channels between macros are blocked softly against placement.

8.3 Pads
--------

The 42 signal pads and 18 supply pads are assigned to the edges as in the
following table.

====== ===== ====================================================================
Edge   Pads  Contents
====== ===== ====================================================================
West   14    sample bus and clock, ``smp_rst_n``, one core pair, one I/O pair
East   14    measurement bytes, ``meas_valid``, ``meas_clk``, one core pair, one
             I/O pair
North  14    ring, ``irq``, ``rst_n``, ``tp_in``, two core pairs, one I/O pair
South  18    ``core_clk``, test and scan pins, BIST pins, one core pair, one I/O
             pair
====== ===== ====================================================================

8.4 Frozen outline
------------------

The outline is fixed at RTL freeze from the full synthesis with scan flops,
as in the following table (floorplan of run R07, ``runs/runs.rst``).

============================== ==================
Figure                         Value
============================== ==================
Standard cells, scan flops     888,639 um2
Macros                         477,871 um2
Core area (side squared)       2,629,651 um2
Core side                      1621.62 um
Die side                       2348 um
Die area                       5,513,104 um2
Utilization at the floorplan   51.97%
============================== ==================

The cell area counts each flop at its scan flop's size and includes the
tie cells (58,591 um2), because layout gives every tied pin its own tie
cell. The die side is the core side plus twice 362.88 um (320 um of pad
ring, 30 um of core ring and at least 10 um of clearance, rounded to the
site and row grid), rounded up to a whole micron. The flow holds the side
fixed through ``BRUBRU_CORE_SIDE``. With the frozen netlist of the release
(888,229 um2 of cells, run R11) the same side gives 51.95% at the
floorplan.

8.5 Compact die
---------------

Release 1.2 is a derivative in the smallest square outline that the pad
ring allows at a routable density. It departs from the 52% starting
utilization of section 8.1 by design: its target is a square core at 70%
utilization (cells and macros over the core, counted as in section 8.4) and
a die area of at most 4,515,625 um2. Releases 1.0 and 1.1 keep the outline
of section 8.4. The compact die holds release 1.1's function and is
implemented again from the synthesis of release 1.1's patched RTL
(``flow/compact/``).

The outline is derived from the floorplan's own count of release 1.1's
netlist (run R13), as in the following table.

=================================== ===================
Figure                              Value
=================================== ===================
Standard cells, scan flops          889,502 um2 (tie cells 58,591 um2)
Macros                              477,871 um2
Cells and macros                    1,367,373 um2
Core at 70%                         1,953,390 um2, side 1397.64 um
Core side, whole rows of 3.78 um    370 rows, 1398.60 um
Core area                           1,956,082 um2
Utilization at this side            69.90%
Die side                            1398.60 + 2 x 362.88 = 2124.36, so 2125 um
Die area                            4,515,625 um2, 18.1% below 5,513,104 um2
=================================== ===================

The margin of 362.88 um per edge is that of section 8.4. The pad ring sets
the floor: the south edge holds 18 pads of 80 um (1,440 um) between corners
that take 320 um each, so no die under 2,080 um holds it. At 2,125 um every
pad keeps its edge and order, spread evenly by the pad script: the bond pad
pitch is 104 um on the north, east and west edges and 82 um on the south
edge, where 2 um of pad filler separates neighbours. The pad positions are
in ``integration.rst`` section 2.7.

The macros and their keep-outs block more of the smaller core. With
release 1.0's 40 um keep-outs, the cells would fill 71.0% of the rest (trial
d of run R13), above release 1.0's placement density of 0.60. Each keep-out
is therefore what pin access needs toward the logic, 20 um, and macros that
meet at a corner keep 40 um between them as a soft channel for buffers. The
cells then fill 65.2% of the core outside macros and blockages, and the
placement density is 0.72.

The loop-state row of section 8.2 no longer fits the core: two macros of
702.83 um with a 20 um gap need 1,425.66 um of the 1,398.60 um side. Turned
upright, either macro stands 702.83 um tall: on the east edge it meets
``u_meas_bank0``, which starts 475 um above the core's south edge; on the
west edge it takes the middle that the sample capture needs beside its
pads; in the center it splits the lanes and stands on the ``core_clk``
trunk. So the two loop-state macros form a facing stack: ``u_loop_state0``
flush with the south and east core edges with its pins north, and
``u_loop_state1`` 160 um above it, flush east, with its pins south. The
channel leaves 120 um for cells between the two 20 um keep-outs, and opens
west toward the lanes. In run R13 the placer put 26% of the loop engine's
cell area in the channel and 60% beside its open west end, below the
stack's top (``checks/loop_engine_place.tcl`` on the placed database). The
stack top lies 21.4 um below ``u_meas_bank0``, whose facing edges carry no
pins. ``core_clk`` enters at x = 1018 um, 40 um west of the stack, and its
trunk runs north beside it.

Three arrangements were judged at placement and global route (run R13,
``runs/r13_compact.rst``), as in the following table.

================================ ============= ======== ========= ========= ================
Arrangement                      Wire length   Overflow Setup,    Setup,    Loop-state nets,
                                 (global       (gcell   placed    global    mean length
                                 route)        edges)                       (bank 0 / 1)
================================ ============= ======== ========= ========= ================
South-west, 160 um open channel  3,432,412 um  9        +0.36 ns  +0.27 ns  63.2 / 63.0 um
South-west, 100 um soft channel  3,427,718 um  22       -0.22 ns  +0.25 ns  68.9 / 60.5 um
South-east, 160 um open channel  3,480,285 um  0        +0.23 ns  +0.26 ns  58.7 / 54.4 um
================================ ============= ======== ========= ========= ================

The south-east stack is chosen: it alone routes globally without overflow,
its timing equals the others' within 10 ps at global route, and its
loop-state nets are the shortest and about equal for the two macros, for
1.4% more wire in all than the south-west stack. The south-west stack's
overflow lies on Metal2 just west of the core edge at its north-west
corner, on nets from the dump arbiter and the engine's reload buses, which
pass there beside the sample capture.

The other groups keep their corners: the sample capture at the middle of
the west edge, the schedule banks with the sequencer and register file in
the north-west corner, the measurement banks with the writer and output in
the north-east corner, the lanes along the west-to-east spine, and the root
clock gates at the center of the lanes. The two north macros leave 197.5 um
between them for the ring port and the north pad routes. The grid keeps the
structure of section 10, laid over the smaller core.

9 Clock tree
============

``core_clk`` enters at the middle of the south edge. Its trunk runs to the
center of the lane array, where the root clock gates sit together: one per
lane, one for the loop engine and one for the measurement path. The targets
are an insertion delay of at most 3.5 ns from the pad and a skew of at most
0.6 ns over every register and macro clock pin. The pad cell and the trunk
of about 1 mm take about 1 ns, which leaves about 2.5 ns for the gates and
the leaf levels. The cluster of gates and their buffers is the expected IR
hot spot of the power virus.

10 Power grid and IR drop
=========================

The grid is a core ring and mesh on TopMetal1 and TopMetal2 with Metal1
followpins. Metal5 stripes cross the Metal4 supply pins of every SRAM, and
more Metal5 straps are added only over hot spots that the IR maps show,
because each strap takes signal tracks over the lanes. TopMetal2 lines keep
5 um apart where one is wider than 5 um and they run side by side for over
50 um. Signals route on Metal1 to Metal5.

Static drop is linear in current, so a drop of 2% at 1.25 times the
virus power is a drop of at most 1.6% of 1.2 V (19.2 mV) at the virus
power, on each rail.

11 Timing budgets
=================

The port budgets are given in the following table, against the clock at
the pins.

============================= ============ ====================================================
Interface                     Budget       Remaining for the chip
============================= ============ ====================================================
``smp_i``, ``smp_q``          11 ns input  13.4 ns of the 24.437 ns sample period to the
                                           capture flops
``meas_data``, ``meas_valid`` 24 ns output 36.1 ns of the 60.144 ns output period, launched
                                           at the falling edge of ``meas_clk`` (30.1 ns)
``ring_sdi``, ``ring_frame``  45 ns input  55 ns of the 100 ns ring period
``ring_sdo``, ``irq``         45 ns output 55 ns of the 100 ns ring period
============================= ============ ====================================================

Every crossing between asynchronous clocks is bounded to 7.5 ns by a
maximum delay without clock latency, and has no hold check.

12 Power targets
================

Idle cell power, with every lane parked and the sample and ring clocks
running, must be at most 15% of the full tracking load. Every lane's root
clock gate closes when it is parked and drained, the loop engine's and the
measurement path's gates close when they are empty, and configuration
registers are clock-gated by their write enables. What still runs at idle is
the sample FIFO, the detector, the timebase, the ring port and the clock
trunk.

13 Release 1.1
==============

Release 1.1 adds the ``BIST_RESULT`` register (``interface.rst`` 10.1), so
that production test can tell which of the eight read ports failed the
memory BIST. It is built as an ECO on the routed layout of release 1.0, which
keeps its placement, clock tree, pins and wiring. The change is a patch in
``eco/`` to a copy of the RTL, model and testbench. The patched RTL is
synthesized with the script of release 1.0, and the fan-in cones of the 22
new and 54 changed registers are copied into the release 1.0 database. The
cells that then drive nothing are removed, and the new cells are placed in
free sites next to the logic that they connect. Only the nets whose pins
changed are routed again.

The change adds one crossing from the core to the ring domain. The BIST
done level passes a two-stage synchronizer, and the fail bits are taken as
one word while the synchronized done is high, because they are final once
done is set. The bound of 7.5 ns on every core-to-ring path covers the new
paths, so no exception is added. The 22 new flops are plain flops that
join no scan chain, so the four chains keep their lengths.


14 Release 1.2
==============

Release 1.2 is the compact die of section 8.5: release 1.1's RTL, model and
testbench, synthesized with the script of release 1.0 and laid out again
from synthesis in a 2,125 um die. Its flow is that of release 1.0 with its
own outline, macro arrangement, placement density and fill profile, and it
builds in its own folder, so releases 1.0 and 1.1 build as before. Unlike
release 1.1, every flop is on the four scan chains, the 22 flops of the
``BIST_RESULT`` change included, and the chains are balanced again. The
grid, the clock tree from the south pad to the root gates and the signal
layers (Metal1 to Metal5) follow sections 9 and 10 over the smaller core.


15 Release 1.3
==============

Release 1.3 adds stuck-at scan patterns to the compact die, which is the
part that goes to production. Releases 1.0 and 1.1 are unchanged.

15.1 Memory bypass
------------------

The six SRAMs are the only sources that the scan chains cannot set. In
capture their read data is unknown, and every bit that depends on it is
masked, while logic that only feeds their inputs is never observed. On
release 1.2's netlist this left 6.0% of the stuck-at faults behind the
memories and 0.7% behind the held resets (run R14), so test coverage could
not exceed 92.6%. Each SRAM port of the compact die therefore has a bypass
register (``rtl/sram_bypass.sv``, patch ``flow/compact/memory_bypass.patch``
on top of release 1.1's sources). In test mode the register drives the
port's read data in place of the macro, and it captures the XOR of every
input of the port, functional and BIST, folded onto its data bits. It is
clocked through a clock gate enabled by ``test_mode`` and tested by
``scan_en``, so it is on the scan chains and draws no clock power in
operation. The eight ports add 320 flops, 8 clock gates and 2,295 cells in
all.

The larger netlist gives a larger outline by the rule of section 8.5, as in
the following table. The macro arrangement, keep-outs and placement density
are those of section 8.5.

=================================== ===================
Figure                              Value
=================================== ===================
Standard cells, scan flops          932,977 um2 (tie cells 60,913 um2)
Macros                              477,871 um2
Core side at 70%, whole rows        1421.28 um, utilization 69.84%
Die side                            2,148 um
Die area                            4,613,904 um2, 16.3% below 5,513,104 um2
=================================== ===================

15.2 Test protocol
------------------

Every tester cycle is 40 ns. All inputs but ``core_clk`` change at 0 ns,
outputs are strobed at 20 ns and ``core_clk`` rises at 30 ns and falls at
35 ns, which keeps the drive and strobe a quarter period from the clock
edges as the shift mode's constraints assume. The pins hold the values in
the following table throughout.

=============================================== ======= ====================================
Pin                                             Value   Note
=============================================== ======= ====================================
``test_mode``                                   1       every domain on ``core_clk`` through
                                                        the test clock muxes
``bist_en``                                     0
``smp_clk``, ``ring_clk``                       0
``rst_n``, ``ring_rst_n``, ``smp_rst_n``        1       in test mode they reach their flops
                                                        straight from the pads
``scan_en``                                     1 / 0   shift / capture
``core_clk``                                    pulse   scan clock
=============================================== ======= ====================================

A chain test comes first: 4,628 shift cycles of the sequence 0011 on each
scan input, offset by one bit per chain, with the scan outputs compared
once the chains are flushed. Each pattern is then shifted in through the
four chains (2,310, 2,310, 2,310 and 2,309 flops, the short chain padded by
one bit) while the previous response is shifted out, followed by one
capture cycle with ``scan_en`` 0, in which the free inputs are forced, the
outputs are strobed before the pulse and one ``core_clk`` pulse captures.
Shift is timed by the sign-off's ``shift`` mode and capture by its
``capture`` mode. The chain order is read from the routed netlist, which
the flow stitched by location.

15.3 Fault model
----------------

Faults are single stuck-at 0 and 1 on every pin of every logic cell of the
routed netlist, the clock tree, hold buffers, clock gates, clock muxes,
lockup latches and the logic beside the pads included. Tap, filler, decap
and pad cells carry none. The list is collapsed by equivalence: an input
stuck at a value that fixes the cell's output, and the two ends of a net
with one load.

Each fault is simulated on the project's own test model of one test cycle
(``dft/``), built from the routed netlist and the cell functions of the
kit's Liberty. A scan flop captures ``SCE ? SCD : D`` on a rising clock
edge and otherwise keeps its value, a flop behind a closed clock gate
included, and is cleared by its reset. The clock network is evaluated
before and after the edge, so a fault in it shows as a missing edge. SRAM
outputs are unknown, and the simulation is three-valued, so a bit that
depends on them is masked. A fault counts as detected only where a known
response differs from the fault-free one.

Faults fall into the classes of the following table. Test coverage is the
detected faults over all faults less the untestable ones, and fault
coverage is the detected faults over all.

=============== ===================================================================
Class           Meaning
=============== ===================================================================
DT-CHAIN        detected by the chain test, in a shift simulation from an unknown
                power-up state, or from both an all-0 and an all-1 state
DT-ATPG         detected by a capture pattern
UT-TIED         untestable: the pin is held at the stuck value by a tie cell or a
                test-mode pin, or no path from it to an observed point stays open
UT-UNUSED       untestable: an output pin that drives nothing
UT-REDUNDANT    untestable by proof (none are claimed)
BL-MEMORY       blocked: seen only at SRAM inputs or through unknown SRAM data
BL-RESET        blocked: set off or seen only with a reset asserted
ND              not detected
=============== ===================================================================

A capture detection assumes that the fault leaves load and unload intact.
Faults on the scan path are classed by the chain test first, and in run
R14 only 7 faults that reach the chains were left to the capture patterns.

15.4 Patterns and coverage
--------------------------

Patterns are made in three steps: 4,096 random patterns with fault
dropping, then the generator (the crate quaigh 0.0.5) on the fan-in cones of
the observed points that the remaining faults reach, split into 16
partitions run as single-threaded processes, then reverse-order
compaction. The generator only proposes patterns; every figure comes from
the project's fault simulation. The coverage of run R14 is given by class
in the following table.

=============== ========== ========
Class           Faults     Share
=============== ========== ========
DT-ATPG         229,916    67.53%
DT-CHAIN        86,549     25.42%
UT-TIED         11,769     3.46%
BL-MEMORY       5,141      1.51%
BL-RESET        2,470      0.73%
ND              4,611      1.35%
All             340,456
=============== ========== ========

Test coverage is 96.28% (target 95%) and fault coverage 92.95%, with 2,381
patterns. By unit, test coverage is at least 93% in the lanes, loop engine,
dump arbiter, measurement FIFO and output, register file and ring port, and
99.9% in the clock network. It is lowest in the SRAM wrappers (64% to 79%)
and the memory BIST (77%), whose strobe and BIST path logic ends at the
macros, and in the two root clock gates of the loop engine and measurement
writer (58% to 96%). The full table is ``coverage.rpt`` of the run.

Each pattern set is tied to the netlist that it was made on by the SHA-256
of the netlist file, which the pattern flow takes from the bytes that it
reads. ``patterns.txt``, the fault sample, ``coverage.rpt``, the fault list
and the run's summary name it together with the die's revision (A0 or A1),
and the STIL program names both in its header and the revision in its file
name. Every check that reads a pattern file computes the SHA-256 of the
netlist that it reads or simulates and fails, before any simulation, on a
file whose checksum differs or is missing. Any change to the netlist file
changes the checksum, a comment included, so patterns are made again for
every netlist that the flow writes.


16 Release 1.4
==============

Release 1.4 gives the compact die base layers built for metal-only changes
(revision A0) and makes the first such change on them (revision A1). The
letter counts base-layer tapeouts and the digit metal-only ones. A1 is the
part that ships. Releases 1.0 and 1.1 are unchanged.

16.1 Revision A0
----------------

A0 is release 1.3's compact die with spare cells and a ``REVISION``
register (``interface.rst`` 4.2), implemented again from synthesis. Its
RTL is a patch on top of the memory bypass (``flow/compact/revision_a0.patch``).
The outline follows the rule of section 8.5 with the spare groups counted
as cells, which gives 378 rows and a die side of 2,155 um (4,644,025 um2).

The idle power of release 1.3 rose by 0.355 mW over release 1.2. Its power
report by group and instance puts the rise in the ungated clock tree
(1.261 mW against 0.920 mW, 132 toggling tree buffers against 85), because
the eight bypass clock gates hung on ``core_clk`` near the macros, while
the observe logic and the bypass registers draw under 0.001 mW. In A0 each
bypass gate takes the gated clock of the unit that uses its port
(``engine_clk`` for the loop-state macros, ``meas_path_clk`` for the
measurement banks and the sequencer's clock for the schedule banks), which
is closed in the idle run and open in shift.

16.2 Spare cells
----------------

A spare group holds 25 kit cells in four abutted rows (23.52 x 15.12 um,
353.8 um2), as listed in the following table.

====================== ===== ==================================================================
Cell                   Count Inputs and outputs
====================== ===== ==================================================================
``sg13g2_inv_1``       3     inputs to the group's tie-low, output open
``sg13g2_nand2_1``     3     inputs to the group's tie-low, output open
``sg13g2_nor2_1``      3     inputs to the group's tie-low, output open
``sg13g2_a21oi_1``     2     inputs to the group's tie-low, output open
``sg13g2_o21ai_1``     2     inputs to the group's tie-low, output open
``sg13g2_mux2_1``      2     inputs to the group's tie-low, output open
``sg13g2_xor2_1``      1     inputs to the group's tie-low, output open
``sg13g2_xnor2_1``     1     inputs to the group's tie-low, output open
``sg13g2_buf_4``       2     input to the group's tie-low, output open
``sg13g2_sdfrbp_1``    2     D low, RESET_B high, clock from a closed root gate, on a scan chain
``sg13g2_antennanp``   2     open
``sg13g2_tielo``       1     drives the group's low net
``sg13g2_tiehi``       1     drives the group's high net
====================== ===== ==================================================================

The groups lie on a grid of 7 by 7 tiles over the core, one group in each
tile as near its centre as the macros and keep-outs allow, 49 in all
(``flow/compact/spare_groups.tcl``, ``flow/compact/spares.tcl``). They are
placed and fixed after the power grid and before global placement. Spares
and their tie nets are held against sizing, buffering, removal and moves in
every later stage, and the list of spares from the final DEF must equal the
list at insertion (``make spare-list``). The project's distance check
(``make spare-distance``) takes the Euclidean distance from the centre of
every standard-cell site outside the macros and hard keep-outs to the
centre of the nearest group, and fails above 160 um.

Each spare flop takes the gated clock of the root gate (a lane's, the loop
engine's or the measurement path's) whose registers lie nearest its group,
so the clock tree balances it in that branch and the idle run clocks none
of them. It sits on a scan chain like any flop, so a metal change can
connect its data and move its clock pin without restitching. The four
chains hold 9,337 flops, the 98 spare flops included.

The four bits of the metal number in ``REVISION`` each come from a pair of
abutted tie cells (``u_core.u_reg_file.g_metal[n].u_option``), the bit's net
routed from one cell and the other cell's output open. The pairs are held
like the spares and placed next to the read-data logic that they feed.

16.3 Metal-only change
----------------------

A change is written first as RTL, on a copy on top of the base layers'
patch, and then as gates of the spare cells' kinds
(``flow/compact/a1_change.tcl``): the nets of A0 that it reads, the new
gates, the start pins that move to a new net and the nets that take
another driver. ``flow/compact/metal_eco.tcl`` maps each gate onto the free
spare of its cell in the group nearest its pins, rewires the pins, and
routes again only the nets whose pins changed. Cells, fillers and the base
layers stay as A0 left them, and no sizing or buffering runs. A new flop
takes the clock leaf of the register that it extends, found by the clock
gates above it, and the script fails before detailed routing if that leaf's
slew exceeds the revision's leaf guard or any sink on it misses hold. An
antenna violation stops the run, to be mended by a spare diode or a layer
jump.

The leaf guard is a setting of each revision's make file
(``ECO_LEAF_SLEW``, in ns), without which the script does not run. It is
the clock tree's slew aim at the registers plus 66 ps, the headroom that
A0's guard of 150 ps leaves above A0's aim of 83.6 ps, the libraries' own.
A0 and A1 keep 0.150 ns (``flow/compact/a1.mk``), and B0, whose tree aims
at 0.15 ns, has 0.216 ns (``flow/b0/b0.mk``). ``make b0-leaf-guard`` runs
the guard alone on every clock leaf of B0's routed layout, with the
script's own wire estimate. On R17's layout the worst leaf is at 0.151 ns
against 0.087 ns on A0's, so A0's guard must stop B0's tree
(``make b0-leaf-guard-bad-input``).

The proof that the change is metal-only is the sign-off's ``frozen`` check
of A1 against A0's final DEF, which keeps ports, pins, pin order, outline,
placement and base layers and lets only the metal and via layers change,
with goals of zero cells added, removed, moved and resized. The mapped
netlist is proved equal to the synthesized RTL of the change by the
sign-off's ``equiv``.

16.4 Revision A1
----------------

A1 adds bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, memory test done
(``interface.rst`` 11), and sets the metal number of ``REVISION`` to 1. The
register file is held in reset by the BIST hold from the start of a test
until ``rst_n``, so bit 5 of both registers and the ``irq`` flop of the
register file take the core reset alone. The status bit is clocked by the
``IRQ_STATUS`` gate, whose enable holds it open during the hold, and its
next state is itself or ``bist_done``. The enable bit is clocked by the
``IRQ_ENABLE`` gate and loads only while the unit reset is inactive, because
the hold opens that gate in every cycle.

The change takes the 26 spare cells of the following table, in groups 24,
29, 35, 36, 37 and 43 around the register file (run R15), moves three pins
of A0's cells and gives one net another driver.

=============================== ===== ===================================================
Function                        Cells Spares
=============================== ===== ===================================================
``IRQ_STATUS`` bit 5            3     ``sdfrbp_1`` on the ``IRQ_STATUS`` leaf, ``nor2_1``,
                                      ``inv_1`` (itself or ``bist_done``)
``IRQ_ENABLE`` bit 5            2     ``sdfrbp_1`` on the ``IRQ_ENABLE`` leaf, ``mux2_1``
                                      (load only outside the unit reset)
``irq`` term                    2     ``a21oi_1``, ``inv_1`` ORed into the ``irq`` flop's
                                      data
Read data bit 5                 19    the address, write and status decode of 0x009 and
                                      0x00A in ``nor2_1`` (9), ``nand2_1`` (5), ``xor2_1``,
                                      a ``mux2_1`` between the two bits, ``inv_1`` (2),
                                      ORed into ``response_data[5]``'s data
=============================== ===== ===================================================

The three moved pins are the reset of the ``irq`` flop (to the core reset)
and the data pins of the ``irq`` flop and of ``response_data[5]``. The net
of ``REVISION`` bit 0 moves from its tie-low to its tie-high, and the
tie-low keeps the tie-high's former open net. The two new flops keep their
places on the scan chains.

Each revision has stuck-at patterns of its own, made on its own routed
netlist and named by its revision and the netlist's SHA-256 (section 15.4).
Run R15 gave A0 a test coverage of 96.54% with 2,468 patterns (230.9 ms at
25 MHz) and A1 96.58% with 2,587 patterns (242.0 ms).

17 Release 1.5
==============

Release 1.5 is a cost-down base revision of the compact die, B0: revision
A1's function, implemented again from synthesis with the area recovered at
its causes, in a smaller die, with spare groups and the ``REVISION`` scheme
of section 16. B0, signed off in run R17 (``runs/r17_release.rst``), was
the part that ships until release 1.7 changed its metal (revision B1,
section 19).
Releases 1.0 and 1.1 and revisions A0 and A1 keep their final DEFs, which
``make signoff`` compares with ``signoff/released_defs.sha256``.

Every setting that B0 changes is its own (``flow/b0/``,
``signoff/brubru_b0.toml``) or a switch of the compact scripts that is off
unless B0's make file sets it (``BRUBRU_TIE_FANOUT``,
``BRUBRU_LAYOUT_GROWTH``, ``BRUBRU_UTILIZATION`` and ``BRUBRU_SPARE_REACH``
in ``flow/compact/floorplan.tcl`` and ``spares.tcl``); the clock tree's
slew aim (``BRUBRU_CLOCK_SLEW``) is read by ``flow/b0/config.mk`` alone.
Synthesis, the
scan-cell map and the outline rule's other terms are shared with the
released dies and unchanged.

17.1 Revision B0
----------------

B0's RTL is A1's patched copy with two patches. The area change
(``flow/b0/area_b0.patch``, section 17.6) removes 350 registers of the loop
engine and the dump arbiter and keeps A1's behaviour at every port and
macro pin. The revision patch (``flow/b0/revision_b0.patch``) then sets the
base letter of ``REVISION`` to B and the metal number to 0, and the model
copy's revision value to 0xB0, so that ``REVISION`` reads 0xB0
(``interface.rst`` 4.3). Its metal bits come from tie pairs as in A0.

The equivalence checker proves A1's RTL equal to A1's RTL with the area
change (``make b0-area-proof``, in ``make ci``): at the chip ports and at the
six macros' pins, from reset, with the registers free (not paired one to
one) and ``scan_en`` held low, the relation of the reshaped registers given
as hints that the checker proves before it uses them. Both copies carry
A1's revision, so the whole ``REVISION`` value is equal in the proof. The
proof holds the reset for 10 ticks of every clock; the specified 400 ns of
``rst_n`` give the core clock 53 ticks and the ring clock 4, and the change
moves core-clock registers alone. The proof does not cover scan shift and
capture, nor crossings and glitches (``control_rule`` off). It must fail on
a copy whose engine input is inverted (``make b0-area-proof-bad-input``).
The testbench (``signoff`` ``bench`` and ``gatesim`` on B0) and A1's
interrupt bench with B0's revision pass on B0's RTL and routed netlist.

17.2 Area of A0
---------------

A0's final DEF is broken down by class of cell and by unit in run R16
(``runs/r16_area_a0.rst``, made by ``make area-report-a0`` with
``checks/area_report.py``). The count takes every cell as placed, each flop
at its placed master, spares in, and leaves fill, pads, pad fillers, bond
pads and macros apart; it equals the sign-off's placement figure,
971,587.6 um2 in 47,879 cells. Its main lines:

======================================= ======= ============ =======
Line                                    Cells   um2          Share
======================================= ======= ============ =======
Scan flops ``sdfrbpq_1`` and ``_2``     9,239   586,786      60.4%
Logic from synthesis                    23,656  244,291      25.1%
Buffers and inverters, timing repair    6,416   45,676       4.7%
Buffers and inverters, clock tree       2,128   37,215       3.8%
Spare groups                            1,225   17,337       1.8%
Tie cells                               1,818   13,194       1.4%
Buffers and inverters, synthesis        2,224   12,398       1.3%
Buffers and inverters, hold             741     8,312        0.9%
Clock gates                             117     3,609        0.4%
======================================= ======= ============ =======

Three readings of the plan's figures do not hold on the placed layout. The
floorplan count gives one tie cell to every tied pin (8,075, 58,591 um2),
but the placement repair already serves neighbouring loads from one tie:
the final layout has 1,818 ties, 1,072 for 7,654 flop resets and 732 for
as many SRAM inputs. Every working flop is already the kit's Q-only scan
flop, ``sg13g2_sdfrbpq_1`` (63.50 um2), since synthesis maps to the Q-only
master; the 98 two-output flops are the spares, whose Q_N stays for a
metal change. The flops are 60% of the area and the kit has no smaller scan
flop.

17.3 Outline
------------

B0's outline follows the rule of section 8.5 with four changes, each set
in ``flow/b0/b0.mk``:

* the count takes the ties in clusters of eight cell loads and one tie for
  each SRAM input (section 17.4), in place of one tie for each load;
* the count adds the layout's growth from it, 8% of the counted cells,
  measured on B0's trials (clock tree, repair, hold and antenna cells), so
  that the count at the floorplan is never below the placed area;
* the utilization is 77% of the core;
* the loop engine's channel between the facing loop-state macros is 130 um
  (90 um for cells between the keep-outs) in place of 160 um, because the
  side column of the loop-state stack (1,237.2 um plus the channel) must
  fit a core of 363 rows.

The south edge's 18 pads need 2,080 um; on B0's die they leave 18 um along
their row, which the pad script's uniform spacing rounds to no gap. B0's
pad script (``flow/b0/pads.tcl``) spreads that edge with one site (1 um)
between neighbours and the rest at its ends, so that no supply pad abuts
its neighbour; the south bond pad pitch is 81 um against the pad cell's
80 um. The other edges keep the release script.

The outline trials of run R16 were compared at global route, as the
following table gives (placed area at global route, spares in; setup at
the slow corner after the global-route repair).

====== =================================== ===== ============ ========== ===========
Trial  Settings                            Die   Placed um2   Setup ns   Overflow
====== =================================== ===== ============ ========== ===========
t1     77% count, 73.5%, channel 160       --    --           --         core side
                                                                         below the
                                                                         stack's column
t2     75.3%, channel 130, 7 x 8 spares    2,102 973,852      +0.419     7 edges
t3     76.7%, 8 x 8 spares                 2,102 977,951      +0.133     8 edges
t4     77%, 7 x 8 spares, reach 150        2,098 972,979      +0.377     1 edge
t6     t4 with the tie clusters            2,098 973,573      +0.131     --
t7     t6 with A0's 7 x 7 grid             2,098 969,886      +0.35      --
====== =================================== ===== ============ ========== ===========

The smallest trial, 2,098 um (363 rows), was routed; the sign-off's
``slack`` and ``routing`` checks were clean on it, so it stands. The next
smaller core, 362 rows, gives a 2,094 um die for 0.4% more utilization.

17.4 Tie cells
--------------

One tie cell drives a cluster of at most 8 loads, and every load pin lies
within 50 um of its tie (Manhattan, from the centre of the tie's output
pin to the centre of the load pin, as placed; ``flow/b0/tie_rule.tcl``).
The fanout is the slow corner's default_max_fanout of 8, which binds the
tie outputs, since the tie cells carry no limits of their own, and which
the sign-off's electrical check applies to every net. Eight loads (at most
4.84 fF each on a flop's RESET_B) and a star of eight 50 um wires
(0.173 fF/um in the platform's wire model) load a tie with at most 108 fF,
about a third of the 0.3 pF default limit. A tie output has no timing arc,
and the RC of 50 um of wire is about 11 ps against the 2.51 ns transition
limit, so slew does not bind. The distance is set by routing and noise: a
50 um path is 10 um2 of Metal2, against the 65 um2 that the antenna rule
(cumulative ratio 200) allows on a RESET_B gate before the tie's diffusion
joins it, and a short net limits coupling onto clear pins that a weak tie
holds. Clusters are formed at 40 um so that legalization keeps them within
50 um.

``flow/b0/tie_clusters.tcl`` forms the clusters after the placement repair
and again after detailed placement, and holds the ties in place. Each SRAM
input keeps a tie of its own beside the pin: clustered, the setup repair
gave each such pin a tie of its own again. The clear of a scan lockup latch
is a load like a flop's. The spare groups' ties and the ``REVISION`` ties
are never shared or merged. ``make tie-clusters`` checks every tie net of a
DEF against the rule (``checks/tie_clusters.py``), and must fail on a load
moved 80 um away and on a ninth load (``make tie-clusters-bad-input``).

17.5 Spare cells
----------------

B0 keeps A0's spare group and its 7 by 7 grid of tiles, and adds a group at
the farthest standard-cell site, sampled every 2.4 um along every other
row, while that site lies more than 150 um from every group's centre, in a
soft channel if need be. Two groups were added, in the corner channels
between ``u_sched_bank1`` and ``u_sched_bank0`` (west) and between
``u_meas_bank0`` and ``u_meas_bank1`` (east). Each spare flop takes the
gated clock of the idle-closed root gate whose registers lie nearest its
group, as in A0, and sits on the chains. This leaves the north-west groups
far from their domain: groups 49 and 42 lie 380 and 333 um from the nearest
register of an idle-closed domain, and groups 43, 35 and 36 between 150 and
203 um, since the schedule banks and the logic there belong to domains that
stay clocked at idle (A0: 246 and 291 um at most). A flop change there takes
a long clock wire; this is open. The distance check runs on B0 with
a limit of 150 um (``make b0-scripts``), the spare list is among B0's views
(``make b0-views``).

17.6 Area recovery
------------------

Each recovery was tried at its cause and measured on B0's layout at global
route or on its final DEF, counted as in section 17.2.

=============================================== =============== ==============================================
Change                                          Gain            Kept
=============================================== =============== ==============================================
Placement repair: keep neither round of the     -800 um2 (more  no: the repair after placement buffered the
timing-driven placement's buffering             area)           same nets again (5,662 buffers on 1,276 nets
(``GPL_KEEP_OVERFLOW`` 0)                                       for the fanout limit of 8)
Clock tree leaves as four-fold inverters        -1,300 um2      no: 2,300 leaves in place of 1,500
Tie clusters (section 17.4)                     +725 um2        yes
Spare grid 7 x 7 with the 150 um reach, in      +2,800 um2      yes
place of 7 x 8                                                  
RTL: 350 registers of the loop engine and the   +36,000 um2     yes (section 17.1)
dump arbiter (``flow/b0/area_b0.patch``)        about
Clock tree leaves aiming at 0.15 ns at the      +12,873 um2     yes (below)
registers in place of the libraries' 83.6 ps
(``BRUBRU_CLOCK_SLEW``)
Synthesis for area (``-goal area`` of the       +2,000 um2      no: 0.2 ns worse in the estimate, and a
synthesis script, on A1's RTL)                  estimated       change to the script of every die
Constant registers (synthesis without the       49 registers    no: the ``rtl`` check needs the register
register keep policy, on A1's RTL)              (+3,100 um2)    policy (case N2); none found in the RTL
=============================================== =============== ==============================================

The area change takes, in the loop engine, the two product rows added in
stage 5 (``s5_costas`` and ``s5_early_late`` keep 28 bits in place of 56
and a carry) and the reload words completed in stage 7 (the four
``s7_*_fast`` and ``s7_*_carry`` registers go), 96 flops; stage 4 keeping
only product bits 44 to 17 and the carry into bit 17, 50 flops; and in the
dump arbiter one stage-0 register, ``granted_dump``, in place of
``lower_dump`` and ``upper_dump``, which held the same dump once for each
half of the lanes, 204 flops. Three further candidates were dropped: the
arbiter without any stage-0 dump register (404 flops), equal in simulation
but not proved (the relation runs through each lane's capture clock gate);
a grant time derived from the timebase (about 240 flops), not proved; and
the output clock divider taken from the timebase (3 flops), proved but
moving the forwarded clock's source onto a counter that fans out across
the core.

The placed layout's buffers are what the fanout limit of 8 needs (the
timing-repair buffers sit on the nets of scan enable, resets, selects and
wide enables). The kit's smallest scan flop is the one in use, and the
scan flops are 61% of B0's cell area.

The clock tree was the cause of what remained. Traced by group in the
tracking run of R16's B0, the tree drew 7.56 mW, 38% of the cell power, and
its 2,168 cells took 37,114 um2, 4.0% of the cell area; the tree builder
aimed its leaves at 83.6 ps at the registers, the pace of the libraries,
where nothing in the design asks for edges that sharp. B0's tree aims at
0.15 ns (``BRUBRU_CLOCK_SLEW`` in ``flow/b0/b0.mk``, the tree builder's
option in ``tools/clock_tree.mk``): 2% of the period. By the kit's slow
tables the registers' clock-to-output grows by about 0.03 ns between an 84
and a 150 ps edge, and the sign-off's ``slack``, ``electrical`` and hold
checks and the skew and insertion targets take the slower edges in. The
tree fell to 1,854 cells and 22,455 um2 (-14,659 um2), its tracking power to
5.85 mW, with 173 more hold buffers (+1,903 um2). A trial at 0.12 ns gave
923,952 um2 (4.90% below A0) and 18.52 mW of tracking cell power; 0.15 ns
was kept (run R17, ``runs/r17_release.rst``). The largest slew at a
register is now about 0.155 ns, above the 0.150 ns leaf guard of A0's
metal-change script, so B0's guard is set from its own tree (section 16.3).

17.7 Figures of B0
------------------

B0's work build (run R17w, ``runs/r17_release.rst``) against A1 (run R16c):

=========================================== ===================== =====================
Figure                                      A1                    B0
=========================================== ===================== =====================
Cell area (placement figure)                971,588 um2           919,924 um2 (-5.32%)
Die                                         2,155 um, 4,644,025   2,098 um, 4,401,604
                                            um2                   um2 (-5.22%)
Setup, slow, func                           +0.124 ns             +0.210 ns
Hold, fast and slow                         +0.070, +0.262 ns     +0.056, +0.205 ns
Virus power, leakage                        83.66 mW, 0.0131 mW   77.26 mW, 0.0121 mW
Idle and tracking cell power (typical)      2.512, 19.772 mW      2.355, 18.089 mW
                                            (12.7%)               (13.0%)
Static IR drop, VDD and VSS                 0.474%, 0.355%        0.464%, 0.325%
Insertion, slow and fast                    2.12, 0.88 ns         2.17, 0.92 ns
Skew, slow and fast                         0.30, 0.09 ns         0.52, 0.20 ns
Hold buffers                                0.90%                 1.14%
GatPoly and Metal2 global density           15.40%, 35.33%        15.50%, 35.27%
=========================================== ===================== =====================

The slower clock edges of section 17.6 cost skew (0.52 ns at the slow
corner against the 0.6 ns limit, 0.39 ns before) and hold margin at the
fast corner (+0.056 ns against +0.081 ns); the setup slack of the new
layout is +0.210 ns against +0.128 ns (its worst path was not compared
with R16's). The idle ratio rose to 13.0% because tracking power fell by
more than idle power.

The bypass bench (``tests/bypass_tb.sv``) reads ``bypass_clk``,
``observed`` and ``rdata`` inside each ``sram_bypass`` instance, which the
flat netlist does not have, so it runs on B0's RTL only. Its checks run on
the routed netlist in ``tests/bypass_netlist_tb.sv`` (``make
b0-bypass-netlist``), on the netlist's own names, as the following table
shows.

=============== ===================================================================
RTL signal      Routed netlist
=============== ===================================================================
``bypass_clk``  ``GCLK`` pin of the port's clock gate (``u_gate.u_cell``)
``observed``    ``D`` pin of each bit's flop (``bypass[i]$_DFF_P_``), taken at the
                flop's own ``CLK`` pin
``rdata``       net of each bit's flop (``bypass[i]``), which the readers take
=============== ===================================================================

The read-data mux is merged into the readers' gates, so ``rdata`` is the
register's net and the selection by ``test_mode`` is not checked by this
bench. From unknown registers the netlist's clock gates open on unknown
enables and the bypass flops hold only unknowns, so the bench first shifts
a pseudo-random load through the scan chains, and it fails a port whose
read data never becomes known. It passes on R17's routed netlist
(``f1daeae952a0b8cf...``), and it must fail on a copy with one read-data
bit inverted and on one whose probed flop has another name (``make
bypass-netlist-bad-input``).

18 Release 1.6
==============

Release 1.6 is a base revision of the compact die for power, C0: B0's
function at every port, cycle for cycle, in B0's die and pad ring,
synthesized and laid out again with tracking and idle power recovered at
their causes, with spare groups and the ``REVISION`` scheme of section 16
(0xC0). C0 is signed off in run R18 (``runs/r18_release.rst``). It meets
its tracking and idle targets, but its idle cell power is 18.0% of its own
tracking power against the limit of 15% (section 18.6), so C0 is not the
part that ships and is released as a revision with that miss listed.
Release 1.7 builds C0 again with the crossing change of section 19.
Releases 1.0 and 1.1 and revisions A0, A1 and B0 keep their final DEFs,
which ``make signoff`` compares with ``signoff/released_defs.sha256``.

Every setting that C0 changes is its own (``flow/c0/``,
``signoff/brubru_c0.toml``) or a switch that is off unless C0's make file
sets it. C0 takes B0's outline, tie, spare and clock tree settings, the
tree repair's hold margin of 0.10 ns, and a hold repair on the routed
layout (section 18.5).

18.1 Revision C0
----------------

C0's RTL is B0's patched copy with three patches: from release 1.7 the
crossing change of section 19.2 (``flow/b1/crossing_hold.patch``), then
the power change and the revision patch. The power change
(``flow/c0/power_c0.patch``, section 18.3) adds clock gates and moves
existing gates behind others, and changes no register's function. The
revision patch (``flow/c0/revision_c0.patch``) sets the base letter of
``REVISION`` to C, and the model copy's revision value to 0xC0, so that
``REVISION`` reads 0xC0 (``interface.rst`` 4.3). Its metal bits come from
tie pairs as in A0 and B0.

18.2 Power of B0
----------------

B0's tracking and idle runs were traced by instance at the typical corner
on its routed netlist with extracted parasitics, each with the activity of
its own simulation (``make power-trace-idle`` and ``power-trace-track``:
``checks/instance_power.tcl`` and ``checks/power_breakdown.py``). The
report sums the cells by class, by unit, the clock tree by the gate that
feeds each tree cell and by level, and the flops by the gate that clocks
them. A cell that synthesis left unnamed takes the unit of the cells that
it drives. The classes are given in the following table, in mW, with C0's for
comparison (both from run R18's netlists, leakage 0.012 mW in each run).

================ ======== ============ ======== ======== ============ ========
Class            B0 cells B0 tracking  B0 idle  C0 cells C0 tracking  C0 idle
================ ======== ============ ======== ======== ============ ========
Clock tree          1,854        5.847    0.851    2,002        3.676    0.705
Clock gates           117        0.239    0.116      127        0.246    0.089
Flops               8,996       10.224    1.230    8,996        5.792    1.121
Logic              31,522        1.756    0.149   31,594        1.844    0.156
Hold buffers          944        0.012    0.008    2,139        0.026    0.017
Ties and SRAMs      1,768        0.011    0.001    1,767        0.011    0.001
All cells                       18.089    2.355                11.596    2.089
Pads (apart)           60        6.524    2.915       60        6.528    2.919
================ ======== ============ ======== ======== ============ ========

The report lines that called for a change were these:

* Tracking: the lanes' flops on the lane clock, 1,216 in each lane, drew
  6.32 mW, and the lane clock's tree 3.96 mW. Of those flops, 960 (the
  three correlators' 144 accumulator bits and the 16-bit unblanked count
  in each of the six lanes) add zero in every cycle in which the stage-1
  flag ``integrated`` is clear.
* Idle: the clock tree ahead of the root gates drew 0.78 mW of the core
  clock's, for 112 sinks: 62 flops and about 50 root gates, each gate's
  clock pin 2.3 uW more. The tree builder balances every branch against
  the deepest registers (2.0 to 2.6 ns), so the shallow sinks get chains of
  buffers that run in every cycle.
* Idle: 218 flops took a clock in every cycle, 0.52 mW; among them the low
  16 bits of the cycle count (94 uW), the sample FIFO's read pointer,
  sample word and pointer copies (about 120 uW together), and the rest
  synchronizers and single valid flags.

18.3 Changes
------------

Each change cites the report line above and its gain measured from the
traces of C0's routed layout against B0's, as the following table gives.

=============================== ====================== ================================================
Change                          Report line            Gain (trace of C0 against B0)
=============================== ====================== ================================================
Accumulator gate in each lane   lane clock flops and   tracking: correlators 4.95 to 1.11 mW, lane clock
(``u_accumulate_gate``)         tree                   tree 3.96 to 1.67 mW; 18.09 to 11.40 mW with the
                                                       middle bits alone (trial T18a); idle: none, the
                                                       lanes are parked
Middle bits of the cycle count  ungated flops          idle: timebase 0.213 to 0.173 mW
(``u_middle_gate``), the upper
half's gate behind it
Pulse detector's 15 entry       root gates             idle: detector 0.309 to 0.289 mW
gates behind its history gate
Result and response gates       root gates             idle: register file 0.092 to 0.080 mW
behind the command gate
Track gate in front of the      root gates             idle: gate cells 0.116 to 0.089 mW and the core
lanes', engine's and                                   clock's ungated tree 0.78 to 0.60 mW, with the
measurement path's gates                               three rows above (T18a to T18c: idle 2.307 to
(``u_track_gate``)                                     2.082 mW); tracking +0.21 mW for the extra level
Sample FIFO's read and copy     ungated flops          idle: sample FIFO 0.375 to 0.338 mW
registers gated
(``u_read_gate``,
``u_seen_gate``)
=============================== ====================== ================================================

The accumulator gate is enabled by ``integrated | clear | ~rst_n``: the
stage-1 flag, not the broadcast strobe, because a strobe in cycle n loads
``wiped_i`` at edge n+1 and the accumulators add it at edge n+2; a gate on
the strobe would add the zero still held and drop every sample but the
epoch's last. The reset term is the one that every gate of B0 carries, so
the accumulators see B0's edges while a reset is asserted, also a host
reset or ``bist_en`` in the cycle after a strobe, which clears
``integrated`` while ``wiped_i`` still holds a sample. Each nested gate's
enable holds its own under the parent's (the pulse detector's entry enables
``power_valid & (oldest == k)`` under ``power_valid``, the register file's
``EXECUTE`` and ``RESPOND`` under ``state != IDLE``, the timebase's carry
under bits 3 to 0 all ones, the track gate under the OR of the lanes',
engine's and measurement path's enables), so each register sees B0's
edges. No gate stops a register in a cycle where it must load: an NCO
word's reload, the dump handshake and grant and every reset still reach
their flops. The new gates sit behind the ``clock_gate`` wrapper with
``scan_en`` as test enable, and their enables come from registers of
their own clock domain.

The SRAMs' clocks and enables stay as B0's at every macro pin in every
cycle. The sample capture, the FIFO and the pulse detector keep running
while parked, since the sample and drop counts are readable then and the
detector's history sets the blanking after a start.

18.4 Proof and clock-edge bench
-------------------------------

The equivalence checker compares the base of B1's RTL (B0's RTL with the
crossing change of section 19.2) with that RTL carrying C0's power change
(``flow/c0/power_c0.patch``), both without a revision patch, so that the
whole ``REVISION`` value reads 0xB0 in both designs (``make
c0-power-proof``, ``flow/c0/proof.mk``, in ``make ci`` and in C0's scripts
of ``make signoff``). Release 1.6 ran the same proof against B0's RTL. The
proof is split by the files that the patch touches. Each unit that the
patch changes is proved against that base's unit at the unit's ports, each
lane with its index set in copies of both lane files, and C0's
``brubru_core.sv``, whose only change is the track gate, is proved at the
core's ports with the base's units below it in both designs. Each
part claims that, from any two power-ups, once its resets have been held
low for 10 ticks of each of its clocks, its ports and the macro pins agree
in every later tick whatever the inputs, with ``scan_en`` held low and, in
the core part, ``test_mode`` as well. A unit that is equal at its ports for
every input can take the place of the base's unit in the core, so the
parts together give C0's core equal to B1's but for ``REVISION``. The chip
top and its pads are the same file in both revisions.

In both designs of each part, every flip-flop clocked through a kit clock
gate (``sg13g2_slgcp_1``) is first moved to the gate's root clock with a
load enable of ``GATE | SCE``, ANDed along nested gates and with the flop's
own enable (``checks/gates_as_enables.py`` on the flat design). This is the
gate's function, since its latch holds the enable through the clock's high
phase and the gate passes exactly the rising edges before which the enable
was high. No gate is left after the rewrite, because no gated clock reaches
an SRAM clock pin or a port. Read as latches, the gates left the checker
with no relation: the whole chip ended with no answer after 2,389 s of a
3,000 s budget, and the timebase and the sample FIFO alone within a minute,
because the state of a gate's latch cannot be related to the registers of
the other design. The gate cells themselves are timed by the clock-gating
checks of the timing sign-off and are not covered by the proof.

A clear is taken to win over a clock edge that it meets (``race: hold``) in
the core and timebase parts. The synchronized core reset ends on a core
clock edge, where the middle gate, held open by the reset, would otherwise
step bits 15 to 4, and the reset removal checks of the timing sign-off
cover that edge. In test mode the reset pin reaches the lanes directly, and
a reset pulse that ends between two core clock edges right after an
integrated sample leaves C0's accumulators one sample short of B0's. The
next start clears both before any dump reads them, which was argued and not
proved, as the core part holds ``test_mode`` low. Assertions are left out
of the sources read, and scan shift and capture, crossings and glitches are
not covered.

The parts are given in the following table, with their results in the
release run R19 (``runs/r19_release.rst``).

================== =============== ============================ ============
Part               Ports of        Clocks and resets            Result
================== =============== ============================ ============
core               ``brubru_core`` core, sample and ring clocks equivalent
                                   and their three resets
lane 0 to lane 5   ``lane``        ``clk``, ``rst_n``           equivalent
``smp_fifo``       the sample FIFO ``smp_clk``, ``clk``, both   equivalent
                                   resets
``pulse_detector`` the detector    ``clk``, ``rst_n``           equivalent
``reg_file``       the registers   ``clk``, ``rst_n``,          equivalent
                                   ``core_rst_n``
``timebase``       the timebase    ``clk``, ``rst_n``           equivalent
================== =============== ============================ ============

The bad input (``make c0-power-proof-bad-input``, in ``make ci``) opens lane
0's accumulate gate by the broadcast strobe in place of the stage-1 flag,
and the lane part then ends on a difference, as it must.

The clock-edge bench (``tests/clock_edges.sv``, ``make c0-edges``) runs
the top-level testbench's tracking, idle, core-reset and park runs on C0's
RTL, and the idle run once more with ``core_clk`` stopped for 1 us just
after the release (the held run), so that the sample FIFO overruns and
drops 36 samples. The held run lies outside the interface, which keeps
the core clock running. The bench counts the edges of every new gated
clock and of the loop engine's, each against a number found without its
enable net, as the following table gives.

=================== ===========================================================
Clock               Expected edges
=================== ===========================================================
``accumulate_clk``  per lane, each sample that the model integrates or that
                    ends its epoch, each start, and every edge of a reset
``middle_clk``      one in sixteen core cycles after reset, and the resets
``track_clk``       none in the idle run outside resets; every edge while a
                    lane runs, from each start to its park, and every edge
                    from a record's epoch-end strobe until its last byte has
                    left the pins; in the park run a lane's edges after its
                    park frame, up to the frame's response, are allowed and
                    not required
``read_clk``        each sample that the FIFO hands on, by a model of B0's
                    FIFO fed from the pins, the cycles with the sample side
                    in reset, and the resets
``seen_clk``        each move of the synchronized write pointer and of the
                    drop toggle, by the same model, and the resets
``engine_clk``      none in the idle run outside resets; in the tracking
                    runs each dump's busy cycles by a model of the arbiter
=================== ===========================================================

The bench must fail on copies of C0's RTL with one line changed (``make
c0-edges-bad-input``): each new enable tied high, lane 4's dump request
held in the arbiter's busy term (B0's surviving mutant), the track gate
without its FIFO term or without its output term (a record then stops on
its way out in the park run), and the seen gate without its two drop terms
(the held run's drops are then missed). It runs on B0's RTL with the new
gates skipped (``make b0-edges``). The track gate's arbiter and engine
terms have no failing copy, because no run can tell them from the lane
term. A lane holds its dump request until the grant and counts the dump as
outstanding until its reload lands, so the arbiter and every engine stage
are busy only while some lane is active. This was seen in every run of the
bench and argued from the RTL, not proved. The FIFO-term copy is caught by
one record, the one taken while the output was idle in the park run.

18.5 Hold
---------

B0 ended at +0.056 ns of hold at the fast corner. C0's clock tree is
deeper (the track gate adds a level in front of the lanes, the engine and
the measurement path, insertion 2.07 to 2.57 ns at the slow corner against
B0's 2.17 ns at most), and under the constraints'
5% derates a longer tree costs hold on short paths, most on the sample
inputs, whose flops are reached through the core clock's tree by the test
clock multiplexer. The tree repair's margin of 0.13 ns on C0 left
+0.033 ns at the fast corner (``smp_q[0]`` to the sample FIFO) and +0.050
ns in the scan modes, and doubled the hold buffers. C0 keeps the margin of
0.10 ns and repairs hold again on the routed layout, on extracted wires,
in the functional mode and in the shift mode (``tools/routed_hold.mk``),
aiming at 0.10 ns above the 0.05 ns uncertainty.

With both, C0's worst hold at the fast corner is +0.090 ns in every mode
(run R18), against B0's +0.056 ns, with 2,139 hold buffers (1.97% of the
cell area). The repair in the functional mode alone, a trial, gave +0.089
ns there but +0.047 ns in the scan modes; the shift mode's single test
clock times the functional mode's short paths as well as the crossings
that the layout's constraints leave without hold, so it covers both. A
second repair, in the functional mode after the shift mode's or the
reverse, stopped the router with an internal error in every order tried
(``tools/logs/routed_hold_crash.log``). The sample inputs reach their
flops through the test clock multiplexer, where the shift mode's
constraints hold them false, so C0's layout aims their hold 0.15 ns early
(``constraints/inputs_layout_c0.sdc``, for the layout only).

18.6 Idle ratio
---------------

The accumulator gate cut tracking power by more than the plan's 3.9 mW:
the accumulators add a sample only when it is integrated, and the pulsed
windows leave most strobes blanked, so 960 flops per run rest in most
cycles. Tracking fell to 11.40 mW, which asks for idle at or below 1.71 mW.
Three different attempts were made at the idle power's causes, each
traced, as the following table gives (trials on C0's RTL at global route,
routed to the end and simulated as the power-ratio run does).

============================================== ========= ========= ====== ========
Attempt                                        Idle mW   Track mW  Ratio  Kept
============================================== ========= ========= ====== ========
B0 (R17)                                       2.355     18.089    13.0%  
T18a: accumulator gate and middle bits         2.307     11.399    20.2%  yes
T18b: T18a, root gates moved to the centre of  2.361     11.574    20.4%  no
the core clock's sinks (``BRUBRU_ROOT_GATES``)
T18c: T18a, root gates behind parents, the     2.082     11.608    17.9%  yes
sample FIFO's registers gated
T18d: T18c, the lane's gates beside its own    2.228     10.722    20.8%  no
gate rather than behind it
C0 (R18, with the routed hold repair)          2.089     11.596    18.0%  
============================================== ========= ========= ====== ========

T18b shortened the trunk's wire, but the tree builder balanced the
gathered gates' branches against the deepest registers and the tree ahead
of the gates grew from 96 to 139 cells. T18d took a gate level off the
lanes' registers to shorten the insertion that the trunk is balanced to,
but the insertion stayed at 2.05 to 2.61 ns and the idle tree grew; its
tracking fell by 0.89 mW, which does not count towards the ratio. C0 keeps
T18c's RTL.

C0's idle cell power, 2.089 mW, is 11.3% below B0's (target at least 5%),
and 18.0% of its own tracking power, 3.0 points over the 15% limit. The
rest has two causes. The core clock's ungated tree (93 cells, 0.60 mW)
reaches the six SRAMs' clock pins, which stay as B0's in every cycle (case
P4), about twenty synchronizers at their pads and the sample path's flags,
spread across the die, and the tree builder balances each of them to the
lanes' 2.1 to 2.6 ns insertion. The sample capture, the FIFO, the pulse
detector and the timebase run at the sample rate while parked (0.45 mW of
flops), because the sample and drop counts are readable then and the
detector's history sets the blanking after a start. The miss stands in
``signoff/pending``, and C0 is not the part that ships.

18.7 Figures of C0
------------------

C0's figures against B0's are given in the following table: release
1.6's from the work build's run R18w, whose final DEF the release run R18
reproduces (``runs/r18_release.rst``), and release 1.7's, with the
crossing change of section 19, from the work runs R20d on the final DEF
that R20 builds, and the power breakdown from R20's scripts
(``runs/r20_release.rst``), and release 1.8's, with the commit-cycle writes
of section 20, from release 1.8's run R21 (``runs/r21_release.rst``).

================================= ==================== ==================== ==================== ==================== ====================
Figure                            B0 (R17)             C0 (R18)             C0 (R20d)            C0 (R21)             Target of C0
================================= ==================== ==================== ==================== ==================== ====================
Tracking cell power               18.089 mW            11.596 mW (-35.9%)   11.415 mW (-36.9%)   11.554 mW (-36.1%)   16.28 mW at most
Idle cell power                   2.355 mW             2.089 mW (-11.3%)    2.110 mW (-10.4%)    2.105 mW (-10.6%)    2.237 mW at most
Idle over tracking                13.0%                18.0%                18.5%                18.2%                15% at most (missed)
Leakage (tracking run)            0.0122 mW            0.0123 mW            0.0123 mW            0.0123 mW            reported
Virus power                       77.26 mW             72.17 mW             71.94 mW             72.39 mW             77.26 mW at most
IR drop, VDD and VSS              0.464%, 0.325%       0.418%, 0.302%       0.423%, 0.304%       0.421%, 0.300%       1.6% at most
Cell area                         919,924 um2          929,036 um2 (+0.99%) 928,976 um2 (+0.98%) 931,234 um2 (+1.23%) +1% at most (missed in R21)
Die                               4,401,604 um2        4,401,604 um2        4,401,604 um2        4,401,604 um2        B0's
Setup, slow corner                +0.210 ns            +0.183 ns            +0.244 ns            +0.259 ns            0 or more
Hold, fast corner, every mode     +0.056 ns            +0.090 ns            +0.086 ns            +0.105 ns            +0.070 ns or more
Skew, slow and fast               0.524, 0.201 ns      0.509, 0.280 ns      0.399, 0.246 ns      0.450, 0.202 ns      0.6 ns at most
Insertion, slow and fast          2.17, 0.92 ns        2.57, 1.10 ns        2.44, 1.07 ns        2.67, 1.10 ns        3.5 ns at most
Hold buffers                      1.14% (944)          1.97% (2,139)        1.79% (1,957)        1.96% (2,124)        under 8%
Clock tree cells                  1,854                2,002                1,914                1,954                
Clock gates                       117                  127                  127                  127                  
GatPoly and Metal2 density        15.50%, 35.27%       15.44%, 35.27%       15.44%, 35.16%       15.43%, 35.19%       the deck's
Stuck-at test coverage            96.29%               96.52%               96.41%               96.55%               95% or more
Patterns, test time at 25 MHz     2,375, 214.0 ms      2,433, 219.2 ms      2,586, 233.0 ms      2,600, 234.3 ms      
Mutants, design bench alone       26 of 30, 19 of 20   25 of 30, 19 of 20   25 of 30, 20 of 20   25 of 30, 20 of 20   26 of 30 (missed)
Farthest site from a spare group  142.9 um             142.9 um             142.9 um             142.9 um             150 um at most
Tie clusters                      8 loads, 44.3 um     8 loads, 46.0 um     8 loads, 45.1 um     8 loads, 43.1 um     8 loads, 50 um
================================= ==================== ==================== ==================== ==================== ====================

At the release bars only the design's own bench counts for the mutants,
and it catches 25 of the 30 drawn from C0's RTL against a bar of 26.
Mutant 26, the ring port's done synchronizer with its first stage never
reset, is equivalent. The two designs differ only in the first edges after
a ring reset met with ``bist_done`` high, when ``done_seen`` rises one edge
early, and ``done_seen`` shows only in a ``BIST_RESULT`` answer, whose frame
needs the address shifted into a segment that the reset cleared, 33 edges
or more later. The sign-off's own proof of it runs under a CPU-time limit
and has ended undecided on each of B0, B1, B2 and C0 in some runs and
proved it on each in others, on B0 with the same files, counting it a
survivor where it ends undecided. ``make
c0-mutant26-proof`` proves the ring port with the mutant equal to C0's at
the ring port's ports from a reset of one tick, whatever the inputs, and
its bad input, a segment that leaves reset with its top bit set, must fail
(``make c0-mutant26-proof-bad-input``). The miss stands in
``signoff/pending`` as a fault of the sign-off tool, and ``make c0-release``
fails on it. The other four survivors cannot be reached by the design
bench, which stays as it is, has at most 12 runs and may not reach inside
the design. ``spine_valid`` never reset shows at no pin under the specified
reset. Bit 16 of the first schedule bank's BIST compare needs a faulty
memory, which the faulty-memory runs give at the standard bars. Lane 4's
dump request held in the arbiter's busy term changes power alone, and the
clock-edge bench catches it. The inverted read data bit of
``u_meas_bank1``'s bypass register shows in test mode alone, where the
survivors bench reads it. On release 1.8's layout (R21) the sign-off
proved mutant 26 equivalent, and C0's draw took mutant 2 of section 20.6,
which the design bench then missed. With the design bench's refused-write
step run ``ring`` catches mutant 2, and on the same layout (R22) the
sign-off left mutant 26 undecided at the release bars (R22r, 25 of 30) and
in one of two standard runs, where it set it aside in the other, so C0's
release count stays at 25 of 30 on mutant 26 alone. C0's cell
area on that layout is 1.23% above B0's, over its limit of 1%; about 1,650
um2 of the 2,257 um2 that it gained over release 1.7's C0 are hold buffers
from the flow's hold repair, and the miss stands in ``signoff/pending``.

The north-west spare groups take their clocks from gates whose nearest
registers lie 339 and 398 um away, as in B0, because no domain that closes
while parked has registers in that corner: the pulse detector, the sample
FIFO, the register file and the timebase there run while parked.

19 Release 1.7
==============

Release 1.7 mends a fault of the register ring in the part that ships,
revision B0, by a metal-only change on its routed layout (revision B1,
``REVISION`` 0xB1), and carries the same RTL change into C0. B1 was the
part that ships until release 1.8 (section 20). Releases 1.0 and 1.1 and
revisions A0, A1 and B0 keep their final DEFs, and they keep the fault.

19.1 The fault
--------------

The register file loads ``response_status`` and ``response_data`` through
two clock gates and the ring port samples them once it sees the
acknowledge, so neither register has a reset. In B0 and every earlier die
the gates' enables were ``(state == EXECUTE) | ~rst_n`` and
``(state == RESPOND) | ~rst_n``. A core reset or BIST hold that came after
the core had committed a command, the acknowledge having toggled in its
commit state, therefore loaded both registers again in every core cycle
from the reset state: the status from the decode of the reset registers
(``schedule_armed`` clears, so a refused schedule access decodes as status
0) and the data from reset values. The ring then answered the command with
status 0 and data 0. With the frame edge at t = 0 on ``ring_clk`` at
10 MHz, a read overtaken by ``rst_n`` between 150 and 375 ns, or by a
``bist_en`` rise between 150 and 350 ns, answered status 0 and data 0, and
a schedule write refused while a swap was armed answered status 0 though it
changed nothing (``tests/reset_overtake_tb.sv`` on B0's RTL). The same
reload let 34 segment flops of a running ring domain sample core flops that
change one core edge after an asynchronous reset.

19.2 Change
-----------

The RTL change (``flow/b1/crossing_hold.patch``) makes true the rule that
no register that another domain samples without a synchronizer is loaded
while its own domain is in reset. Every such register was checked, as in
the following table.

====================================== ======== ====================================================
Registers                              Domain   Loads, in B1 and C0
====================================== ======== ====================================================
``response_status``, ``response_data`` core     in the execute and respond cycles of an access only;
                                                the ``~rst_n`` terms of their gates are removed
``command_write``, ``command_addr``,   ring     at an accepted frame outside a ring reset only, so
``command_data``                                a frame during a ring reset loads nothing
sample FIFO entries                    sample   on a write, which needs the core's synchronized
                                                reset high and is closed by the sample reset
FIFO pointers, drop toggle, BIST       each     asynchronous reset, so they hold their reset values
levels and results, ``core_ready``,
``irq_level``
====================================== ======== ====================================================

The request and acknowledge toggles pass two-stage synchronizers and are
outside the rule. The request is cleared one ring cycle into a ring reset,
which is its reset, and the acknowledge follows the request while the ring
is in reset, in or out of a core reset, so that the two are equal when both
domains run again and no stale command starts.

19.3 Revision B1
----------------

B1 is B0's routed database with the change made in metal
(``flow/b1/b1_change.tcl``, mapped by ``flow/compact/metal_eco.tcl`` as in
section 16.3) and ``REVISION`` at 0xB1. B0's netlist formed each response
gate's enable in an OR gate whose second input is the inverted core
reset, so the gate's enable pin moves to the OR gate's decode input and
the OR gate is left driving nothing. B0 formed the inverted ``accept`` of
the command words in one OR gate and ``accept`` in one inverter, whose
loads move to two spare cells, a NAND of ``accept`` and the ring reset and
an inverter of it. The one gate input below them whose logic reaches the
ring port's state moves back to B0's ``accept``. The net of ``REVISION``
bit 0 takes the tie-high, as in A1. The change script finds every one of
these cells from the registers and clock gates that it serves, and takes
the ring reset from the branch of its buffer tree nearest the OR gate that
has a load to spare under the fanout limit of 8. Its RTL is B0's copy with the change and the revision patch
(``flow/b1/revision_b1.patch``), and ``make b1-synth`` synthesizes it as
the reference of the sign-off's ``equiv``.

The sign-off of B1 (``signoff/brubru_b1.toml``) holds B0's final DEF in its
``frozen`` table with goals of zero cells added, removed, moved and
resized, and runs the faulty-memory runs, the interrupt bench and the ring
reset bench as extra benches. ``make b1-ci`` maps the change onto the placed
B0 of every CI run and proves the result equal to B1's RTL, and B0's
placed netlist without it must differ.

19.4 Revision C0
----------------

C0's copy starts from B0's copy with the same change, so C0 carries it
too; its power change and revision patch follow as in section 18.1, and its
RTL proof compares it with that copy. C0 keeps B0's die by taking B0's core
side (``BRUBRU_COMPACT_CORE_SIDE``), because with the change its own cell count
gives one more row by the outline rule.

19.5 Ring reset bench
---------------------

``tests/reset_overtake_tb.sv`` sweeps ``rst_n``, and separately a rise of
``bist_en``, from the frame edge to past the response in 25 ns steps over a
read of a register holding a non-zero value and over a schedule write
refused while a swap is armed, and reads the schedule word back after the
reset. Each response must be status 1 or the access's own result. It
passes on B1's and C0's RTL and on B1's and C0's routed netlists, and fails
on B0's RTL (``make reset-overtake-bad-input``). A copy of B1 whose
schedule memory takes the refused write fails on the read-back alone
(``make reset-overtake-landed-bad-input``).

19.6 Figures of B1
------------------

B1's figures against B0's are given in the following table, from the work
runs R20d on the final DEFs that release 1.7's run R20 builds
(``runs/r20_release.rst``).

================================= ==================== ==================== ====================
Figure                            B0 (R17)             B1 (R20d)            Target
================================= ==================== ==================== ====================
Cells added, removed, moved,      not a change         0, 0, 0, 0           0
resized against B0
Nets routed again                 not a change         15                   the change's
Setup slack, slow (func, bist)    +0.210 ns            +0.210 ns            0 or more
Setup slack, capture and shift    +0.310, +0.662 ns    +0.310, +0.652 ns    0 or more
Hold slack, fast and slow         +0.056, +0.205 ns    +0.056, +0.205 ns    0 or more
Virus power, IR drop VDD          77.26 mW, 0.464%     77.26 mW, 0.464%     1.6% per rail
Idle / tracking cell power        2.355 / 18.089 mW    2.355 / 18.089 mW    ratio 15% at most
Skew, insertion (slow)            0.52 ns, 2.17 ns     0.52 ns, 2.17 ns     0.6 ns, 3.5 ns
Stuck-at test coverage            96.29%               96.30%               95% or more
Patterns, test time at 25 MHz     2,375, 214.0 ms      2,341, 211.0 ms
Mutants, with the extra benches   28 of 30, 20 of 20   26 of 30, 20 of 20   26 of 30, 14 of 20
================================= ==================== ==================== ====================

At the release bars only the design's own bench counts for the mutants,
and B1's work sign-off left mutant 26 undecided, as section 18.7 gives for
C0, so B1's release mutant check stands in ``signoff/pending`` as a fault
of the sign-off tool with ``make c0-mutant26-proof`` in its place: B1 and
C0 have the same ring port.


20 Release 1.8
==============

Release 1.8 mends a second fault of the register ring in the part that
ships, revision B1, by a metal-only change on its routed layout (revision
B2, ``REVISION`` 0xB2), and carries the same RTL change into C0. B2 is the
part that ships. Releases 1.0 and 1.1 and revisions A0, A1, B0 and B1 keep
their final DEFs, and they keep the fault.

20.1 The fault
--------------

A ring command passes the register file's states IDLE, EXECUTE, WAIT,
RESPOND and COMMIT, and the acknowledge toggles in COMMIT. In B1 and every
earlier die a write took effect in EXECUTE: the register gates opened on
``do_write = (state == EXECUTE) & write_q``, and the schedule bank's host
port on ``(state == EXECUTE) & schedule_space & ~schedule_armed``. A core
reset or BIST hold in the three cycles between returned the state machine
to IDLE before COMMIT, so the acknowledge never toggled and the ring port
answered status 1. For the registers that the same reset clears this was
true, but two effects outlive it: a schedule word, which ``rst_n`` keeps,
and ``done_enable_q`` (``IRQ_ENABLE`` bit 5), which the core reset alone
clears and a memory test keeps. With the frame edge at t = 0 on
``ring_clk`` at 10 MHz, ``tests/write_overtake_tb.sv`` found B1's RTL
answering status 1 over a schedule write that landed for ``rst_n`` at 130
to 145 ns, and over an ``IRQ_ENABLE`` write of 0x20 or of 0 that landed for
a ``bist_en`` rise at 102.5 to 127.5 ns.

20.2 Change
-----------

The RTL change (``flow/b2/commit_write.patch``) moves every write into the
commit cycle, in which the acknowledge toggles: ``do_write`` decodes
COMMIT, and the schedule bank is taken by a read in EXECUTE and by a write
in COMMIT only where the write was answered status 0. The status is loaded
in EXECUTE, and a swap that ends between a refusal and COMMIT must not let
the refused write through. A reset before COMMIT now leaves the write
undone and the answer status 1, and a reset after it leaves the write done
and the answer status 0. The memory test start already landed in COMMIT.
Reads, the response registers and the ring port are unchanged.

20.3 Revision B2
----------------

B2 is B1's routed database with the change made in metal
(``flow/b2/b2_change.tcl``, mapped by ``flow/compact/metal_eco.tcl`` as in
section 16.3) and ``REVISION`` at 0xB2. Seven spare cells of one group
form the new terms: a NOR2, a NAND2 and an inverter decode COMMIT from the
three state bits, and a NOR2, a NAND2 and an inverter give COMMIT with
status 0. B1's netlist forms the write decode in one NAND of the execute
state and ``write_q``, which every register write, counter clear,
interrupt clear and swap arm reads, so its execute input moves to the
COMMIT decode. The schedule bank enable is a NAND3 of the execute state,
the schedule space and no swap armed, and its execute input moves to a
spare MUX2 that selects the execute state for a read and COMMIT with
status 0 for a write. COMMIT is decoded in full although the states above
it never occur, so that the change equals the RTL in every state, as the
equivalence checker compares them with no reset named. The nets of ``REVISION`` bits 0 and 1 trade their tie
cells, so that the metal number reads 2. The change script finds the two
gates from the result gate's enable and the ``write_q`` register, and
fails if either is missing or doubled. Its RTL is B1's base copy with the change and the revision patch
(``flow/b2/revision_b2.patch``), and ``make b2-synth`` synthesizes it as
the reference of the sign-off's ``equiv``.

The sign-off of B2 (``signoff/brubru_b2.toml``) holds B1's final DEF in its
``frozen`` table with goals of zero cells added, removed, moved and
resized, and runs the faulty-memory runs, the interrupt bench and both ring
benches as extra benches. ``make b2-ci`` maps B1's change and then B2's
onto the placed B0 of every CI run and proves the result equal to B2's RTL,
and B1's change alone must differ.

20.4 Revision C0
----------------

C0's copy starts from B2's base copy, so C0 carries the change too. Its
power change (``flow/c0/power_c0.patch``, whose one hunk in
``reg_file.sv`` moved by six lines) and revision patch follow as in section
18.1, its RTL proof compares it with B2's base copy, and it keeps B0's die
by taking B0's core side (``BRUBRU_COMPACT_CORE_SIDE``).

20.5 Write bench
----------------

``tests/write_overtake_tb.sv`` sweeps the overtaking edge from 90 to
190 ns after the frame edge in 2.5 ns steps over three cases: a schedule
write overtaken by ``rst_n`` and read back after the reset, and
``IRQ_ENABLE`` writes of 0x20 over 0 and of 0 over 0x20 overtaken by a
``bist_en`` rise, with ``irq`` watched after the test. Each answer must be
status 0 with the effect in place or status 1 without it, and every case
must see both answers, or the sweep missed the window. It passes on B2's
and C0's RTL and on their routed netlists, and fails on B1's RTL
(``make write-overtake-bad-input``) and on B1's routed netlist with the
same windows.

20.6 Figures of B2
------------------

B2's figures against B1's are given in the following table, from the work
runs R21d on the final DEF that release 1.8's run R21 builds, and the
scripts and patterns of R21 (``runs/r21_release.rst``). Run R22 signed the
same final DEF off again with the design bench's refused-write step and
gave the same figures but the mutant count (``runs/r22_release.rst``).

================================= ==================== ==================== ====================
Figure                            B1 (R20)             B2 (R21d, R21)       Target
================================= ==================== ==================== ====================
Cells added, removed, moved,      0, 0, 0, 0 (on B0)   0, 0, 0, 0 (on B1)   0
resized
Spares taken, nets routed again   2, 15                7, 19                the change's
Setup slack, slow (func, bist)    +0.210 ns            +0.210 ns            0 or more
Setup slack, capture and shift    +0.310, +0.652 ns    +0.310, +0.652 ns    0 or more
Hold slack, fast and slow         +0.056, +0.205 ns    +0.056, +0.205 ns    0 or more
Virus power, IR drop VDD          77.26 mW, 0.464%     77.50 mW, 0.464%     1.6% per rail
Idle / tracking cell power        2.355 / 18.089 mW    2.355 / 18.002 mW    ratio 15% at most
Skew, insertion (slow)            0.52 ns, 2.17 ns     0.52 ns, 2.17 ns     0.6 ns, 3.5 ns
Stuck-at test coverage            96.30%               96.30%               95% or more
Patterns, test time at 25 MHz     2,341, 211.0 ms      2,331, 210.1 ms
Mutants, with the extra benches   26 of 30, 20 of 20   27 of 30, 20 of 20   26 of 30, 14 of 20
Mutants, design bench alone       25 of 30             25 of 30 (R22)       26 of 30 (missed)
================================= ==================== ==================== ====================

The virus power rises by 0.24 mW, by the sign-off's breakdown in the SRAM
macros (+0.17 mW) and the pads (+0.10 mW), while the standard cells' part
moves by less than 0.03 mW and the IR drop is unchanged to the third
digit. Every write now lands three core cycles later, which moves the
workload's accesses against the fixed virus window; this was not traced
further. At the release bars only the design's own bench counts for
the mutants, and it catches 25 of B2's 30 (R22). Mutant 2 inverts the
commit term of the schedule bank enable, so that a schedule write lands in
every cycle of its access but the commit. Its only effects are a write
that lands before a reset that overtakes it and a refused write that lands
once a swap ends. The design bench's run ``ring`` now refuses a schedule
write while a swap is armed early in a restarted frame, sends nothing until
the frame boundary has passed, and reads the word back from the bank that
the swap made inactive, so it catches mutant 2. The one survivor that B1
does not share is then mutant 26, the ring port's done synchronizer with
its first stage never reset, which section 18.7 shows to be equivalent: the
sign-off proved it on B2's RTL in R21 and left it undecided in R22 and in a
second release run (R22b), its proof stopped by its CPU-time limit.
``make c0-mutant26-proof`` stands in on the ring port, which B1, B2 and C0
share, and the miss stands in ``signoff/pending`` as a fault of the
sign-off tool. Mutant 10 is caught by the faulty-memory runs alone, as in
B1.
