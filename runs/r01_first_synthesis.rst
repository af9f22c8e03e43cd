.. ============================================================================
.. r01_first_synthesis.rst : first full synthesis and the lane count
.. ============================================================================

=======================================
R01 First full synthesis and lane count
=======================================

The whole chip, pad ring and six SRAMs included, was synthesized with the
project's synthesis script at the slow corner with the layout constraints,
once for each lane count from six to eight. The counts below include the 60
pads and 6 macros.

================ ======= ========= ======================
``CHANNELS``     Cells   Registers Worst slack (estimate)
================ ======= ========= ======================
8                40,526  10,409    -1.23 ns
7                37,455   9,509    not read
6                34,075   8,610    not read
================ ======= ========= ======================

Each lane costs about 3,200 cells with its share of the arbiter and the
writer, against 2,700 planned, and the loop engine, arbiter and writer came
to 15,100 cells against 7,600 planned. The library has no full adder and no
enabled flop, so adders and held registers cost more than the plan assumed.
Six lanes come nearest the 32,000 cells that the plan gave before any
synthesis, so ``CHANNELS`` was set to 6, and the planned size became 34,075
cells (the final netlist of run R08 has 35,773). Six lanes offer 1.85 dumps per cycle at an epoch of one sample, which is
enough for the power virus to keep the engine full (spec 6.3).

The worst paths ran through the engine's 18 x 9 partial products
(``s4_early_late_high``, 8.35 ns of logic against 7.05 ns required). The
multiplies were re-split into radix-4 partial products reduced in stage 4
with the final sum spread over stages 5 and 6, which took the engine's worst
estimate from -0.97 ns to -0.64 ns with the latency unchanged. Slack at this
stage is an estimate by fan-out before any repair; placement judges it.
