.. ============================================================================
.. integration.rst : package and board datasheet of Brubru-PTR
.. ============================================================================

======================
Brubru-PTR integration
======================

1 Design
========

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. It takes 4-bit I and Q samples at 40.92 MS/s from a
separate RF chip, tracks six time-slotted pulsed pseudolites in parallel
lanes, closes their carrier and code loops in one shared loop engine, and
streams measurement records to the host, which configures it over a serial
register ring.

The chip is one flat level, ``brubru``, in IHP SG13G2 for 133 MHz at the
slow corner (1.08 V, 125 C). A ring of 60 pads surrounds one instance of
``brubru_core``, which holds 35,773 synthesized cells (run R11) and six SRAM
macros. The die is a square of 2348 um a side (``doc/spec.rst`` section
8.4). The pin functions, registers and records are specified in
``doc/interface.rst``.

Release 1.1 adds the ``BIST_RESULT`` register as an ECO on the layout of
release 1.0, which keeps the die, pads, pins, placement and clock tree.
Release 1.2 is the compact die: release 1.1's function laid out again in a
2125 um die. Release 1.3 is the compact die with a test-mode bypass of the
SRAMs and stuck-at scan patterns, in a 2148 um die (section 2.7,
``doc/spec.rst`` sections 8.5 and 15). Release 1.4 gives the compact die
spare cells as revision A0 and changes its metal as revision A1, in a
2155 um die (section 6.6). Release 1.5 is revision B0, A1's function on new
base layers in a 2098 um die (section 6.7), and release 1.6 revision C0,
B0's function with its clock gating reworked for power, in B0's die and
ring (section 6.8). Release 1.7 is revision B1, B0 with the register
ring's crossings held through a reset in a metal-only change (section
6.9). Release 1.8 is revision B2, B1 with every register write taking
effect together with its answer in a second metal-only change, and C0 laid
out again with B2's function (sections 6.8 and 6.10). B2 is the part that
ships. The pins, supplies, clocks, resets and test modes of all of them
are those of release 1.0. The pad
positions of release 1.3 are those of section 2.7, and B0's ring, which C0
shares, is described in section 6.7. The figures of this datasheet are
those of release 1.0 (R11) unless the following table gives release 1.1's
(R12), 1.2's (R13), 1.3's (R14), 1.4's (R15, revision A1, whose figures
equal A0's but where the table says otherwise), 1.5's (R17, revision B0),
1.6's (R18, revision C0), 1.7's (R20, revision B1) or 1.8's (R21, revision
B2).

=============================== ================= ================= ================= ================= ================= ================= ================= ================= ================= ========================
Figure                          Release 1.0 (R11) Release 1.1 (R12) Release 1.2 (R13) Release 1.3 (R14) Release 1.4 (R15) Release 1.5 (R17) Release 1.6 (R18) Release 1.7 (R20) Release 1.8 (R21) Source
=============================== ================= ================= ================= ================= ================= ================= ================= ================= ================= ========================
Die                             2348 um square    2348 um square    2125 um square    2148 um square    2155 um square    2098 um square    2098 um square    2098 um square    2098 um square    sign-off ``goals``
Cells added by the ECO          none              391 (0 moved)     not an ECO        not an ECO        A1: 0 (26 spares) not an ECO        not an ECO        B1: 0 (2 spares)  B2: 0 (7 spares)  sign-off ``frozen``
Flops                           8,897, all on     8,919; the 22 new 8,919, all on     9,239, all on     9,337 (98 spare)  8,993 (102 spare) 8,993 (102 spare) 8,993 (102 spare) 8,993 (102 spare) sign-off ``size``
                                scan chains       ones on no chain  scan chains       scan chains       all on chains     all on chains     all on chains     all on chains     all on chains
Worst setup slack, slow         +0.211 ns         +0.212 ns         +0.246 ns         +0.141 ns         +0.124 ns         +0.210 ns         +0.183 ns         +0.210 ns         +0.210 ns         sign-off ``slack``
Worst hold slack, fast / slow   +0.055 / 0.122 ns +0.053 / 0.114 ns +0.055 / 0.187 ns +0.015 / 0.071 ns +0.070 / 0.262 ns +0.056 / 0.205 ns +0.090 / 0.303 ns +0.056 / 0.205 ns +0.056 / 0.205 ns sign-off ``slack``
Idle / tracking cell power      2.590 / 18.639 mW 2.604 / 18.660 mW 2.427 / 19.031 mW 2.782 / 19.336 mW 2.512 / 19.772 mW 2.355 / 18.089 mW 2.089 / 11.596 mW 2.355 / 18.089 mW 2.355 / 18.002 mW ``make power-ratio``
Virus power                     81.01 mW          81.05 mW          82.04 mW          82.49 mW          83.66 mW          77.26 mW          72.17 mW          77.26 mW          77.50 mW          sign-off ``power``
Static IR drop, VDD / VSS       0.449% / 0.375%   0.449% / 0.375%   0.498% / 0.372%   0.513% / 0.364%   0.474% / 0.355%   0.464% / 0.325%   0.418% / 0.302%   0.464% / 0.325%   0.464% / 0.325%   sign-off ``ir``
Stuck-at test coverage          none              none              none              96.28%            96.54% / 96.58%   96.29%            96.52%            96.30%            96.30%            ``make dft-atpg``
=============================== ================= ================= ================= ================= ================= ================= ================= ================= ================= ========================

2 Pads
======

2.1 Ring and coordinates
------------------------

The ring holds 42 signal pads and 18 supply pads. Each pad is an I/O cell of
80 x 180 um with a 70 x 70 um bond pad (``bondpad_70x70``) on TopMetal2
outboard of it, and every signal port is a pin on its bond pad. The four
corners hold ``sg13g2_Corner`` cells, and pad fillers close the ring between
the pads (``flow/pads.tcl``).

Coordinates are the centres of the bond pads in um, in the layout frame with
its origin at the south-west corner of the die, seen from above. Every bond
pad centre lies 105 um from its die edge, and the centre of its I/O cell
lies 230 um from the edge on the same axis. The pitch is 119 um on the
north, east and west edges and 94 um on the south edge, which carries 18
pads. Pads are numbered in the order in which they are placed, from west to
east on the north and south edges and from south to north on the east and
west edges.

The order and cells are those of ``flow/pads.tcl`` and ``rtl/brubru.sv``.
The positions were read from the COMPONENTS section of the routed DEF of run
R10, the clean-checkout sign-off of commit ``0396061``
(``build/flow/orfs/results/ihp-sg13g2/brubru/base/6_final.def``), with the
cell sizes of the kit's ``sg13g2_io.lef`` and ``bondpad_70x70.lef``. The
DEF of the release run R11 is the same but for its date. Each
signal pad was checked against the position of its port pin in the same
DEF. Drive is the rated current of the output pad cell.

2.2 North edge
--------------

The north edge carries the register ring, the interrupt, the core reset and
the time pulse, as in the following table.

=== ============== ====================== ====== ===== ====== ======
No. Pin or rail    Cell                   Dir    Drive x (um) y (um)
=== ============== ====================== ====== ===== ====== ======
1   IOVDD          ``sg13g2_IOPadIOVdd``  supply none   399.0 2243.0
2   ``ring_clk``   ``sg13g2_IOPadIn``     in     none   518.0 2243.0
3   ``ring_rst_n`` ``sg13g2_IOPadIn``     in     none   637.0 2243.0
4   VDD            ``sg13g2_IOPadVdd``    supply none   756.0 2243.0
5   VSS            ``sg13g2_IOPadVss``    supply none   875.0 2243.0
6   ``ring_frame`` ``sg13g2_IOPadIn``     in     none   994.0 2243.0
7   ``ring_sdi``   ``sg13g2_IOPadIn``     in     none  1113.0 2243.0
8   ``ring_sdo``   ``sg13g2_IOPadOut4mA`` out    4 mA  1232.0 2243.0
9   ``irq``        ``sg13g2_IOPadOut4mA`` out    4 mA  1351.0 2243.0
10  VDD            ``sg13g2_IOPadVdd``    supply none  1470.0 2243.0
11  VSS            ``sg13g2_IOPadVss``    supply none  1589.0 2243.0
12  ``rst_n``      ``sg13g2_IOPadIn``     in     none  1708.0 2243.0
13  ``tp_in``      ``sg13g2_IOPadIn``     in     none  1827.0 2243.0
14  IOVSS          ``sg13g2_IOPadIOVss``  supply none  1946.0 2243.0
=== ============== ====================== ====== ===== ====== ======

2.3 East edge
-------------

The east edge carries the measurement output, as in the following table.

=== ================ ======================= ====== ===== ====== ======
No. Pin or rail      Cell                    Dir    Drive x (um) y (um)
=== ================ ======================= ====== ===== ====== ======
1   IOVSS            ``sg13g2_IOPadIOVss``   supply none  2243.0  399.0
2   ``meas_data[0]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0  518.0
3   ``meas_data[1]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0  637.0
4   ``meas_data[2]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0  756.0
5   ``meas_data[3]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0  875.0
6   ``meas_data[4]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0  994.0
7   VSS              ``sg13g2_IOPadVss``     supply none  2243.0 1113.0
8   VDD              ``sg13g2_IOPadVdd``     supply none  2243.0 1232.0
9   ``meas_data[5]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0 1351.0
10  ``meas_data[6]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0 1470.0
11  ``meas_data[7]`` ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0 1589.0
12  ``meas_valid``   ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0 1708.0
13  ``meas_clk``     ``sg13g2_IOPadOut30mA`` out    30 mA 2243.0 1827.0
14  IOVDD            ``sg13g2_IOPadIOVdd``   supply none  2243.0 1946.0
=== ================ ======================= ====== ===== ====== ======

2.4 South edge
--------------

The south edge carries the core clock and the test and BIST pins, as in the
following table.

=== =============== ====================== ====== ===== ====== ======
No. Pin or rail     Cell                   Dir    Drive x (um) y (um)
=== =============== ====================== ====== ===== ====== ======
1   IOVDD           ``sg13g2_IOPadIOVdd``  supply none   374.0  105.0
2   ``test_mode``   ``sg13g2_IOPadIn``     in     none   468.0  105.0
3   ``scan_en``     ``sg13g2_IOPadIn``     in     none   562.0  105.0
4   ``scan_in[3]``  ``sg13g2_IOPadIn``     in     none   656.0  105.0
5   ``scan_in[2]``  ``sg13g2_IOPadIn``     in     none   750.0  105.0
6   ``scan_in[1]``  ``sg13g2_IOPadIn``     in     none   844.0  105.0
7   ``scan_in[0]``  ``sg13g2_IOPadIn``     in     none   938.0  105.0
8   VDD             ``sg13g2_IOPadVdd``    supply none  1032.0  105.0
9   ``core_clk``    ``sg13g2_IOPadIn``     in     none  1126.0  105.0
10  VSS             ``sg13g2_IOPadVss``    supply none  1220.0  105.0
11  ``scan_out[3]`` ``sg13g2_IOPadOut4mA`` out    4 mA  1314.0  105.0
12  ``scan_out[2]`` ``sg13g2_IOPadOut4mA`` out    4 mA  1408.0  105.0
13  ``scan_out[1]`` ``sg13g2_IOPadOut4mA`` out    4 mA  1502.0  105.0
14  ``scan_out[0]`` ``sg13g2_IOPadOut4mA`` out    4 mA  1596.0  105.0
15  ``bist_en``     ``sg13g2_IOPadIn``     in     none  1690.0  105.0
16  ``bist_done``   ``sg13g2_IOPadOut4mA`` out    4 mA  1784.0  105.0
17  ``bist_fail``   ``sg13g2_IOPadOut4mA`` out    4 mA  1878.0  105.0
18  IOVSS           ``sg13g2_IOPadIOVss``  supply none  1972.0  105.0
=== =============== ====================== ====== ===== ====== ======

2.5 West edge
-------------

The west edge carries the sample bus from the RF chip, as in the following
table.

=== ============= ===================== ====== ===== ====== ======
No. Pin or rail   Cell                  Dir    Drive x (um) y (um)
=== ============= ===================== ====== ===== ====== ======
1   IOVSS         ``sg13g2_IOPadIOVss`` supply none   105.0  399.0
2   ``smp_q[0]``  ``sg13g2_IOPadIn``    in     none   105.0  518.0
3   ``smp_q[1]``  ``sg13g2_IOPadIn``    in     none   105.0  637.0
4   ``smp_q[2]``  ``sg13g2_IOPadIn``    in     none   105.0  756.0
5   ``smp_q[3]``  ``sg13g2_IOPadIn``    in     none   105.0  875.0
6   ``smp_i[0]``  ``sg13g2_IOPadIn``    in     none   105.0  994.0
7   VSS           ``sg13g2_IOPadVss``   supply none   105.0 1113.0
8   VDD           ``sg13g2_IOPadVdd``   supply none   105.0 1232.0
9   ``smp_i[1]``  ``sg13g2_IOPadIn``    in     none   105.0 1351.0
10  ``smp_i[2]``  ``sg13g2_IOPadIn``    in     none   105.0 1470.0
11  ``smp_i[3]``  ``sg13g2_IOPadIn``    in     none   105.0 1589.0
12  ``smp_rst_n`` ``sg13g2_IOPadIn``    in     none   105.0 1708.0
13  ``smp_clk``   ``sg13g2_IOPadIn``    in     none   105.0 1827.0
14  IOVDD         ``sg13g2_IOPadIOVdd`` supply none   105.0 1946.0
=== ============= ===================== ====== ===== ====== ======

2.6 Supply pads
---------------

The supply pads are counted by rail in the following table. The core rails
are 1.2 V nominal, and the pad Liberty corners of ``signoff/brubru.toml``
take the I/O supply at 3.0 V, 3.3 V and 3.6 V. The signal pads work from
the I/O rails.

===== ====== ===================== ===== ==================================================
Rail  Supply Cell                  Count Pads
===== ====== ===================== ===== ==================================================
VDD   core   ``sg13g2_IOPadVdd``   5     one on the east, south and west, two on the north
VSS   core   ``sg13g2_IOPadVss``   5     one on the east, south and west, two on the north
IOVDD pad    ``sg13g2_IOPadIOVdd`` 4     one on each edge
IOVSS pad    ``sg13g2_IOPadIOVss`` 4     one on each edge
===== ====== ===================== ===== ==================================================

Every supply pad must be bonded, because the IR analysis of section 7 feeds
each core rail at all five of its pads.

2.7 Compact die (release 1.3)
-----------------------------

The compact die is a square of 2148 um a side (4,613,904 um2), against
2348 um for releases 1.0 and 1.1 (``doc/spec.rst`` sections 8.5 and 15.1).
Release 1.2 had the same ring in a 2125 um die (run R13); the memory bypass
of release 1.3 added 2,295 cells and so 23 um of die side. The ring holds
the same 60 pads, with the same cells, on the same edges and in the same
order, so sections 2.2 to 2.6 hold for it but for the positions. Every bond
pad centre again lies 105 um from its die edge and the centre of its I/O
cell 230 um. The pitch is 105 um on the north, east and west edges and
83 um on the south edge, where neighbouring pad cells stand 3 um apart.
Revision B0 of release 1.5 keeps the ring in a smaller die, with the south
pads closer together (section 6.7).

For the package and the board, the compact die differs as follows:

* The cavity and the bond pad frame follow the smaller die; the bond pad
  pitch on the south edge is 83 um (94 um on the 2348 um die), the closest
  on the chip, and sets the bond wire and capillary rules there.
* Pin functions, supplies, drive, clocks, resets, test modes, pin timing
  and the register ring are those of release 1.1, so the board netlist is
  unchanged. Every supply pad must still be bonded.
* ``BIST_RESULT`` is present, as in release 1.1, and every flop is on the
  scan chains, the 22 that hold ``BIST_RESULT`` and the 320 bypass
  registers of the SRAM ports included: the chains have 2,310, 2,310, 2,310
  and 2,309 flops (section 6.5).

The positions in the following table were generated from the routed DEF of
the compact die (run R14) by ``doc/pad_table.py``, which reads the bond pad
cells and the nets that join each pad cell to its port. The same script
gives the tables of sections 2.2 to 2.5 from release 1.0's DEF.

.. Generated by doc/pad_table.py from the compact die's routed DEF
.. (build/compact/orfs/results/ihp-sg13g2/brubru/base/6_final.def)

====== === ================ ======= =======
Edge   No. Pin or rail      x (um)  y (um)
====== === ================ ======= =======
North  1   IOVDD              385.0  2043.0
North  2   ``ring_clk``       490.0  2043.0
North  3   ``ring_rst_n``     595.0  2043.0
North  4   VDD                700.0  2043.0
North  5   VSS                805.0  2043.0
North  6   ``ring_frame``     910.0  2043.0
North  7   ``ring_sdi``      1015.0  2043.0
North  8   ``ring_sdo``      1120.0  2043.0
North  9   ``irq``           1225.0  2043.0
North  10  VDD               1330.0  2043.0
North  11  VSS               1435.0  2043.0
North  12  ``rst_n``         1540.0  2043.0
North  13  ``tp_in``         1645.0  2043.0
North  14  IOVSS             1750.0  2043.0
East   1   IOVSS             2043.0   385.0
East   2   ``meas_data[0]``  2043.0   490.0
East   3   ``meas_data[1]``  2043.0   595.0
East   4   ``meas_data[2]``  2043.0   700.0
East   5   ``meas_data[3]``  2043.0   805.0
East   6   ``meas_data[4]``  2043.0   910.0
East   7   VSS               2043.0  1015.0
East   8   VDD               2043.0  1120.0
East   9   ``meas_data[5]``  2043.0  1225.0
East   10  ``meas_data[6]``  2043.0  1330.0
East   11  ``meas_data[7]``  2043.0  1435.0
East   12  ``meas_valid``    2043.0  1540.0
East   13  ``meas_clk``      2043.0  1645.0
East   14  IOVDD             2043.0  1750.0
South  1   IOVDD              363.0   105.0
South  2   ``test_mode``      446.0   105.0
South  3   ``scan_en``        529.0   105.0
South  4   ``scan_in[3]``     612.0   105.0
South  5   ``scan_in[2]``     695.0   105.0
South  6   ``scan_in[1]``     778.0   105.0
South  7   ``scan_in[0]``     861.0   105.0
South  8   VDD                944.0   105.0
South  9   ``core_clk``      1027.0   105.0
South  10  VSS               1110.0   105.0
South  11  ``scan_out[3]``   1193.0   105.0
South  12  ``scan_out[2]``   1276.0   105.0
South  13  ``scan_out[1]``   1359.0   105.0
South  14  ``scan_out[0]``   1442.0   105.0
South  15  ``bist_en``       1525.0   105.0
South  16  ``bist_done``     1608.0   105.0
South  17  ``bist_fail``     1691.0   105.0
South  18  IOVSS             1774.0   105.0
West   1   IOVSS              105.0   385.0
West   2   ``smp_q[0]``       105.0   490.0
West   3   ``smp_q[1]``       105.0   595.0
West   4   ``smp_q[2]``       105.0   700.0
West   5   ``smp_q[3]``       105.0   805.0
West   6   ``smp_i[0]``       105.0   910.0
West   7   VSS                105.0  1015.0
West   8   VDD                105.0  1120.0
West   9   ``smp_i[1]``       105.0  1225.0
West   10  ``smp_i[2]``       105.0  1330.0
West   11  ``smp_i[3]``       105.0  1435.0
West   12  ``smp_rst_n``      105.0  1540.0
West   13  ``smp_clk``        105.0  1645.0
West   14  IOVDD              105.0  1750.0
====== === ================ ======= =======


3 Clocks
========

3.1 Input clocks
----------------

The chip takes three input clocks and forwards one, as in the following
table. Periods are those of ``design.json`` and ``constraints/clocks_*.sdc``,
and pads are given by edge and number as in section 2.

============ ============ ================ ========= ========= =====================================
Clock        Pad          Source           Period    Frequency Drives
============ ============ ================ ========= ========= =====================================
``core_clk`` south 9      board oscillator 7.518 ns  133.0 MHz all core logic
``smp_clk``  west 13      RF chip          24.437 ns 40.92 MHz sample capture, FIFO write side
``ring_clk`` north 2      host             100 ns    10 MHz    ring segment, frame logic, ``irq``
``meas_clk`` east 13, out ``core_clk`` / 8 60.144 ns 16.63 MHz nothing inside, forwarded with data
============ ============ ================ ========= ========= =====================================

``core_clk``, ``smp_clk`` and ``ring_clk`` are mutually asynchronous, so the
board needs no phase relation between them. Each input clock is rated at a
duty cycle of 50% and over the frequencies of the following table.

============ ========= ==========================================================
Clock        Highest   Lowest
============ ========= ==========================================================
``core_clk`` 133.0 MHz above twice the ``smp_clk`` frequency, so above 81.84 MHz
                       with ``smp_clk`` at 40.92 MHz
``smp_clk``  40.92 MHz not rated
``ring_clk`` 10 MHz    not rated
============ ========= ==========================================================

The highest frequencies are those at which every functional and BIST path
is timed (``constraints/clocks_func.sdc``). The core takes no samples in two
cycles running (``doc/interface.rst`` section 3), so it drains the sample
FIFO only while ``core_clk`` runs faster than twice ``smp_clk``. The
specification sets no lower limit for ``smp_clk`` or ``ring_clk``, and none
is rated. The figures of ``doc/interface.rst`` that relate two clocks, such
as the strobe spacing and the latencies in core cycles, are those at the
highest frequencies. The minimum reset lengths of section 4.1 cover three
cycles of every clock that sees the reset, plus the synchronizers, at the
highest frequencies, so a slower clock needs a longer reset by the same
rule.

The duty cycle of 50% is the default waveform with which every mode is
timed, and no other duty cycle was analysed. Every register, clock gate and
SRAM that the functional and BIST modes use takes the rising clock edge, so
the clock uncertainty of 225 ps for setup and 50 ps for hold
(``constraints/clocks_func.sdc``) acts on the rising edges alone and is no
allowance for the duty cycle, which enters the timing only through the
minimum pulse widths of the cells and SRAMs. No jitter tolerance is
specified beyond that uncertainty.

3.2 Forwarded meas_clk
----------------------

``meas_clk`` is bit 2 of a three-bit counter on the free-running core clock,
driven straight to its pad, so it is ``core_clk`` divided by 8 with a duty
cycle of one half. It is low while ``rst_n`` is asserted. It has no
specified phase to ``core_clk`` at the pins, because the core clock tree
and two pads lie between them.

``meas_data`` and ``meas_valid`` change only at the core edge that lowers
``meas_clk``. The receiver must take them at the rising edge of
``meas_clk``, half a period (30.072 ns) later, and must take a byte in every
cycle in which ``meas_valid`` is high. The constraints define ``meas_clk``
as a clock generated at its own pad, so the output budget of section 5.2 is
referred to ``meas_clk`` as the board sees it. A multicycle of four core
cycles times each byte from the falling edge that launches it to the next
rising edge. A record is 48 bytes sent back to back, and the stream is idle
only while the measurement FIFO is empty (``doc/interface.rst`` section 9).

3.3 Test-mode clocking
----------------------

With ``test_mode`` high, clock muxes put the ``smp_clk`` and ``ring_clk``
domains on the ``core_clk`` pad, and the tester drives ``scan_clk`` into
that pad in shift and capture alike, as in the following table
(``constraints/clocks_shift.sdc``, ``constraints/clocks_capture.sdc``).

=========== ============ ========= ========= ==========================================
Mode        Pad          Period    Frequency Use
=========== ============ ========= ========= ==========================================
``shift``   ``core_clk`` 40 ns     25 MHz    scan shift of every flop in four chains
``capture`` ``core_clk`` 7.518 ns  133.0 MHz capture pulse, timed at speed
=========== ============ ========= ========= ==========================================

The ``smp_clk`` and ``ring_clk`` pins are not used in test mode and are held
low in the scan shift simulation.

4 Resets
========

4.1 Reset pins
--------------

Each domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, so the clocks must run while it is held and when it is released.
The minimum lengths cover three cycles of every clock that must see the
reset plus the synchronizers (``doc/interface.rst`` section 2), as in the
following table.

============== ======= ======================================================================
Reset          Minimum Clears
============== ======= ======================================================================
``rst_n``      400 ns  every core register, with the lanes parked, the registers at their
                       reset values, the counters, timebase and sequencer cleared, the record
                       queue and measurement FIFO emptied, the output idle (``meas_valid``
                       and ``meas_clk`` low) and the BIST results cleared
``smp_rst_n``  200 ns  sample capture and the FIFO write pointer, and the core read side of
                       the FIFO
``ring_rst_n`` 400 ns  ring segment, frame logic and pending command, with ``ring_sdo`` and
                       ``irq`` low
============== ======= ======================================================================

A reset of one domain alone is legal at any time, and the other domains see
it through their own synchronizers. While ``rst_n`` is held, ring commands
are answered with status 1 and samples are discarded.

4.2 Power-up sequence
---------------------

The registers start unknown, so no output is defined before the first
reset. With both supplies up, a board should take these steps:

1. Start ``core_clk``, ``smp_clk`` and ``ring_clk``.
2. Hold ``rst_n``, ``smp_rst_n`` and ``ring_rst_n`` low together for at
   least 400 ns with all three clocks running.
3. Release all three together, as the testbench does, or release
   ``smp_rst_n`` and ``ring_rst_n`` first and ``rst_n`` last.
4. Keep ``test_mode``, ``scan_en`` and ``bist_en`` low through the reset.

Any other release order also works, because each domain takes the others'
resets through its own synchronizers. The four-state reset simulation of the
routed netlist (R11) found no control output unknown from the release of the
minimum-length resets on.

4.3 First access
----------------

After the release, the first access follows these rules
(``doc/interface.rst`` sections 2 to 4):

* The ring segment shifts from the third rising edge of ``ring_clk`` after
  ``ring_rst_n`` is released, and bits sent on the first two edges are lost.
* The first response after ``ring_rst_n`` is released is all zeros.
* A command sent at once after ``rst_n`` is released is answered with
  status 0 once the core has left reset, at most 4 ``ring_clk`` cycles after
  the release, and otherwise with status 1, so the host repeats a command
  answered with status 1.
* The response is in place at most 8 ``ring_clk`` cycles after the frame
  edge, so the host must wait 8 cycles before it shifts the next segment.
* The sample FIFO opens its write side at the second ``smp_clk`` edge after
  both resets have left their synchronizers, that is, at the later of the
  fourth ``smp_clk`` edge after ``smp_rst_n`` is released and the second
  ``smp_clk`` edge after the core leaves reset (two ``core_clk`` edges after
  ``rst_n`` is released). The sample presented at that edge is the first
  counted, and samples presented before it are discarded and not counted.

A read of ``ID`` at address 0x000 is a suitable first access. Once the core
has left reset it returns 0xB2B2_0006 with status 0.

5 Timing at the pins
====================

5.1 Board drivers and loads
---------------------------

The timing of every mode assumes the board drivers and loads of the
following table (``signoff/brubru.toml`` ``[[timing.port]]``,
``constraints/ports_*.sdc``).

================================================ =============================
Pins                                             Board
================================================ =============================
every input                                      driven by ``sg13g2_buf_8``
``meas_clk``, ``meas_valid``, ``meas_data[7:0]`` 10 pF load
every other output                               2 pF load
================================================ =============================

5.2 Functional budgets
----------------------

The port budgets of the functional and BIST modes are given in the
following table. An input budget is the delay after the reference edge at
the pin within which the board presents new data, and an output budget is
the time before the reference edge that the board and receiver take for
their own delay and setup. The minimum of 0 ns means that new data must not
reach an input, and will not leave an output, before the reference edge.
The figures are those of ``constraints/ports_func.sdc`` and
``signoff/brubru.limits.toml``.

============ ==================================== ===== ============================== ======= =======
Interface    Pins                                 Dir   Reference                      Max     Min
============ ==================================== ===== ============================== ======= =======
sample bus   ``smp_i[3:0]``, ``smp_q[3:0]``       in    ``smp_clk`` rise at its pin    11.0 ns 0.0 ns
measurement  ``meas_data[7:0]``, ``meas_valid``   out   ``meas_clk`` rise at its pin   24.0 ns 0.0 ns
ring         ``ring_sdi``, ``ring_frame``         in    ``ring_clk`` rise at its pin   45.0 ns 0.0 ns
ring         ``ring_sdo``, ``irq``                out   ``ring_clk`` rise at its pin   45.0 ns 0.0 ns
asynchronous ``rst_n``, ``smp_rst_n``,            in    none, bounded from the pin to  7.5 ns  none
             ``ring_rst_n``, ``tp_in``                  the first flop
BIST status  ``bist_done``, ``bist_fail``         out   none, bounded from the last    7.5 ns  none
                                                        flop to the pin
static       ``test_mode``, ``scan_en``,          in    held by case analysis          none    none
             ``bist_en``
============ ==================================== ===== ============================== ======= =======

``tp_in`` must stay high and low for at least two ``core_clk`` periods
(15.1 ns), because a shorter pulse can fall between the edges of its
synchronizer and be lost.

The chip is left 13.4 ns of the sample period for the sample inputs, 36.1 ns
of the ``meas_clk`` period for the measurement outputs, and 55 ns of the ring
period at the ring pins (``doc/spec.rst`` section 11). Every budget was met
in all four modes in R11 (sign-off ``slack``, 75 of 75 items), where the
worst slack over all paths was +0.211 ns for setup at the slow corner and
+0.055 ns for hold at the fast corner. The worst slack of each port path is
not given in the run records.

On a ring of several chips, ``ring_sdo`` of one chip feeds ``ring_sdi`` of
the next, whose input budget takes it up to 45 ns after the ``ring_clk``
rise. The slow-corner timing view of ``make views`` (``brubru_slow_1p08V_125C.lib``,
run R11) gives ``ring_sdo`` 4.38 ns after the ``ring_clk`` rise at no load
and 7.05 ns at 4 pF, so about 5.7 ns at the 2 pF assumed, which leaves the
board most of the 45 ns.

5.3 Test budgets
----------------

The tester budgets of the test modes are given in the following table
(``signoff/brubru.toml``, ``constraints/ports_shift.sdc``,
``constraints/ports_capture.sdc``).

=========== ==================== ====================================================
Mode        Pins                 Budget
=========== ==================== ====================================================
``shift``   ``scan_in[3:0]``     driven within 10 ns after the ``scan_clk`` rise
``shift``   every output         strobed in the last 10 ns before the next rise
``capture`` every input          held steady around the capture edge, bounded 7.5 ns
``capture`` every output         strobed after the capture pulse, bounded 7.5 ns
=========== ==================== ====================================================

5.4 Loads beyond the pad limits
-------------------------------

Two groups of output pads drive a board load beyond a limit of their
Liberty view. Both were accepted in ``signoff/brubru.toml``
(``[[timing.macro_pin]]``) for the reasons in the following table, and are
timed with those loads.

======================= ==================================== ===== ================== ==========================================
Cell                    Pins                                 Load  Liberty limit      Reason accepted
======================= ==================================== ===== ================== ==========================================
``sg13g2_IOPadOut30mA`` ``meas_data[7:0]``, ``meas_valid``,  10 pF 2.6 pF capacitance the load lies within the pad's delay
                        ``meas_clk``                                                  tables
``sg13g2_IOPadOut4mA``  ``scan_out[3:0]``, ``bist_done``,    2 pF  1.2 ns transition  the edge lies within the pad's tables, and
                        ``bist_fail``, ``ring_sdo``, ``irq``                          these pins run at 25 MHz or slower
======================= ==================================== ===== ================== ==========================================

6 Test modes
============

6.1 Mode pins
-------------

The static pins select four timing modes, as in the following table
(``doc/spec.rst`` section 5). ``scan_en`` and ``bist_en`` change only
between test phases, away from any clock edge.

=========== ============= =========== =========== =============================================
Mode        ``test_mode`` ``scan_en`` ``bist_en`` Use
=========== ============= =========== =========== =============================================
``func``    0             0           0           functional operation
``bist``    0             0           1           March C- memory test at 133 MHz
``shift``   1             1           0           scan shift, four chains
``capture`` 1             0           0           one capture cycle on functional paths
=========== ============= =========== =========== =============================================

In test mode each synchronized reset is taken straight from its pin, so the
tester holds ``rst_n``, ``smp_rst_n`` and ``ring_rst_n`` high during shift.
``scan_out`` is held low outside test mode.

6.2 Scan chains
---------------

The scan flops, 8,897 in run R11, are stitched into four chains by placed
location. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and a lockup
latch sits wherever a chain passes from one clock domain to another. The
chains are listed in the following table, from the scan chain report of run
R11. Run R08 gave the same range of 2,224 to 2,225 flops a chain.

===== ================ ================= ===== ==============
Chain Input            Output            Flops Lockup latches
===== ================ ================= ===== ==============
0     ``scan_in[0]``   ``scan_out[0]``   2,225 2
1     ``scan_in[1]``   ``scan_out[1]``   2,224 0
2     ``scan_in[2]``   ``scan_out[2]``   2,224 0
3     ``scan_in[3]``   ``scan_out[3]``   2,224 1
===== ================ ================= ===== ==============

6.3 Shift and capture
---------------------

In shift, ``test_mode`` and ``scan_en`` are high, and ``scan_clk`` runs at
25 MHz on the ``core_clk`` pad. Each rising edge moves every chain by one
flop, so a bit set on ``scan_in[n]`` appears on ``scan_out[n]`` after as
many edges as the chain has flops. In capture, ``scan_en`` is low and one
``scan_clk`` pulse takes the functional data into every flop. The capture
paths between all domains are timed together at 7.518 ns, because in
capture the flops of every domain take the same edge through different
branches of the tree.

6.4 Memory BIST
---------------

The BIST runs a March C- test of all six SRAMs at the core clock, both ports
of the two-port macros included (``doc/interface.rst`` section 10). Pass 0
runs through port A of all six macros and pass 1 through port B of the two
two-port macros, 2,560 cycles each. ``bist_done`` rises at the 5,125th
rising edge of ``core_clk`` after the rising edge of ``bist_en`` (38.53 us
at 7.518 ns), or at the 5,126th where the synchronizer behind the pin
resolves late, and ``doc/interface.rst`` section 10 gives the count for a
start by ``BIST_CTRL``. The sequence is:

1. With the chip out of reset as in section 4.2 and ``core_clk`` running,
   raise ``bist_en`` and keep it high, or write 1 to ``BIST_CTRL`` [0].
2. Wait for ``bist_done`` to rise.
3. Read ``bist_fail``, which is high from the first mismatch on.
4. From release 1.1, read ``BIST_RESULT`` (0x00E) over the ring with its
   frame on the fourth or a later ``ring_clk`` edge after ``bist_done``
   rose. It answers with status 0
   and gives ``DONE``, ``FAIL`` and one flag for each read port
   (``doc/interface.rst`` section 10.1). A fault-free die reads
   0x0000_0600. A failing die reads ``FAIL`` and the flags of the ports
   that failed, which bins it by macro and port.
5. Lower ``bist_en``, then assert ``rst_n`` for at least 400 ns before
   functional use.

``bist_en`` must be low whenever ``rst_n`` is released. The reset clears the
synchronizer behind the pin, so a pin that is already high counts as a
rising edge after the release and starts the test again
(``rtl/mem_bist.sv``).

The test runs once per ``rst_n``, and a second start is ignored. While it
runs, and until the next ``rst_n``, every other core unit is held in reset,
ring commands other than a read of ``BIST_RESULT`` are answered with status
1 and the output is idle. The test overwrites every SRAM. ``bist_done``,
``bist_fail`` and ``BIST_RESULT`` hold until ``rst_n``, and the port flags
are final in the first read that shows ``DONE``. A read during the test
returns 0x0000_0400 (``ACTIVE``).

In release 1.0 the BIST reports a fault only on ``bist_fail``, and a read of
0x00E answers status 3. A tester that serves both releases can tell them
apart by that status.

6.5 Stuck-at patterns (release 1.3)
-----------------------------------

Release 1.3 ships stuck-at scan patterns for the compact die, made from its
routed netlist (``doc/spec.rst`` section 15). In test mode each SRAM port's
read data comes from a bypass register on the chains, so no response
depends on the memory contents. The chains of the compact die are listed in
the following table, as traced through the routed netlist by the pattern
flow. Chains 0 and 3 hold lockup latches; no link inverts.

===== ================ ================= =====
Chain Input            Output            Flops
===== ================ ================= =====
0     ``scan_in[0]``   ``scan_out[0]``   2,310
1     ``scan_in[1]``   ``scan_out[1]``   2,310
2     ``scan_in[2]``   ``scan_out[2]``   2,310
3     ``scan_in[3]``   ``scan_out[3]``   2,309
===== ================ ================= =====

Every tester cycle is 40 ns (25 MHz), with the timing of the following
table. The drive and strobe keep a quarter period from the ``core_clk``
edges, as the shift mode's constraints assume.

==================================== ======== ==========================================
Pins                                 Event    Time in the cycle
==================================== ======== ==========================================
all inputs but ``core_clk``          drive    0 ns
all outputs                          strobe   20 ns
``core_clk``                         pulse    rises at 30 ns, falls at 35 ns
==================================== ======== ==========================================

The tester holds ``test_mode`` 1, ``bist_en``, ``smp_clk`` and ``ring_clk``
0 and the three resets 1 throughout. The program runs as follows:

1. Chain test: 4,628 shift cycles with ``scan_en`` 1, the sequence 0011 on
   each ``scan_in``, the ``scan_out`` pins compared once the chains are
   flushed.
2. For each pattern, 2,310 shift cycles with ``scan_en`` 1 load it, the
   short chain taking one pad bit first, while the previous response is
   compared at the ``scan_out`` pins; the free inputs stay 0 in shift.
3. One capture cycle with ``scan_en`` 0: the free inputs (``ring_frame``,
   ``ring_sdi``, ``tp_in``, ``scan_in``, ``smp_i``, ``smp_q``) are forced,
   every output is strobed before the pulse, and one ``core_clk`` pulse
   captures.
4. After the last pattern, one more unload.

Each pattern takes 2,311 cycles (92.44 us). The 2,381 patterns of run R14
and the chain test take 5,509,429 cycles, 220.4 ms at 25 MHz. Their
stuck-at test coverage is 96.28% and fault coverage 92.95%, by the
project's own fault simulation. ``make dft-atpg`` and ``make dft-checks``
write the files of the following table, whose paths are relative to
``build/compact``.

=================================== ========================================= ========== ==================
File                                Contents                                  Bytes      SHA-256 (R14)
=================================== ========================================= ========== ==================
``dft_checks/stil/brubru.stil``     STIL program: signals, timing, scan       45,683,035 ``3d948ecc0eb9bd14``
                                    structures, load_unload and capture
                                    procedures, chain test and patterns
``dft/patterns.txt``                the same patterns with the chain order,   44,944,331 ``04e9c61aa472fc58``
                                    loads, forced inputs and fault-free
                                    responses
``dft/coverage.rpt``                coverage by class and by unit             3,991      ``e1ce0b9c22ad1db7``
``dft/faults.txt``                  every fault with its class and detecting  23,353,859 ``f965f3b3cfcd1f51``
                                    pattern
=================================== ========================================= ========== ==================

The checksums are the first 16 digits of the SHA-256 of run R14; the full
ones are in ``runs/r14_signoff.txt``. The files are rebuilt by ``make
dft-atpg dft-checks`` and are not committed.

From revision A0 on, the STIL file carries the revision in its name and
title, ``dft_checks/stil/brubru_A0.stil`` for A0 and
``dft_checks_a1/stil/brubru_A1.stil`` for A1 (``make dft-atpg-a1
dft-checks-a1``, with the other files in ``dft_a1``), so a program of one
revision cannot be taken for the other's. Its header, ``patterns.txt`` and
``coverage.rpt`` also name the SHA-256 of the revision's routed netlist
(``6_final.v``) that the patterns were made on, and the pattern checks fail
on any other netlist.

6.6 Revisions A0 and A1 (release 1.4)
-------------------------------------

Release 1.4 builds the compact die as revision A0, whose base layers hold 49
spare cell groups for metal-only changes, and revision A1, which differs
from A0 in metal and vias only (``doc/spec.rst`` section 16). A1 was the
part that ships until release 1.5's B0 (section 6.7). Both have the pins, pads, chains and test protocol of the
compact die. A host tells them apart by ``REVISION`` (0x00F), which reads
0x0000_00A0 in A0 and 0x0000_00A1 in A1 and answers status 3 on earlier
dies, and A1 alone keeps bit 5 of ``IRQ_ENABLE`` (memory test done,
``interface.rst`` 11). A tester reads ``REVISION`` over the ring in
functional mode before the scan program, and loads the program of that
revision. The programs cannot be exchanged: each names its revision in its
file name and title and the SHA-256 of its routed netlist (first 16 digits
here), as in the following table (run R15, paths relative to
``build/compact``, test time at 25 MHz).

======== ======================================= ========== =========== ==================
Revision STIL program                            Patterns   Test time   Netlist SHA-256
======== ======================================= ========== =========== ==================
A0       ``dft_checks/stil/brubru_A0.stil``      2,468      230.9 ms    ``3fdee6625f70dc41``
A1       ``dft_checks_a1/stil/brubru_A1.stil``   2,587      242.0 ms    ``13e0fde64e33c568``
======== ======================================= ========== =========== ==================

The spare cells of A0 are listed with their places among the hand-off views
(section 8), so that a later metal change can be planned on them.

6.7 Revision B0 (release 1.5)
-----------------------------

Release 1.5 builds the compact die as revision B0. Its function is that of
revision A1, synthesized and laid out again on new base layers with the
cell area recovered at its causes, in a square die of 2098 um a side
(4,401,604 um2) against 2155 um (4,644,025 um2) for A0 and A1
(``doc/spec.rst`` section 17). Its base layers hold spare cell groups as
A0's do, so that a metal-only change can later be made on B0 as A1 was made
on A0.

B0 has the pins, supplies, clocks, resets, test modes, pin budgets and
registers of A1, and A1's board netlist serves it unchanged. A host tells
the two apart by reading ``REVISION`` (0x00F), which returns 0x0000_00B0 in
B0 and 0x0000_00A1 in A1 (``interface.rst`` 4.3). Bit 5 of ``IRQ_STATUS``
and ``IRQ_ENABLE`` (memory test done) is present in both, so it does not
tell them apart. For the package, B0 differs from A1 as follows:

* The die is 57 um smaller a side, so the cavity and the bond pad frame
  follow the 2098 um outline. The ring holds the same 60 pads with the same
  cells, on the same edges and in the same order as sections 2.2 to 2.6
  give.
* On the south edge neighbouring pad cells stand one site (1 um) apart, so
  the 18 bond pads there are 81 um apart, against 83 um in the final DEFs
  of A0 and A1. This is the closest bond pad pitch of any of the project's
  dies and sets the bond wire and capillary rules on that edge. The space
  left in the south row goes to its two ends (``flow/b0/pads.tcl``), and
  the other three edges keep the uniform spacing of ``flow/pads.tcl``.
* B0's bond pad positions are not tabled here; ``python3 doc/pad_table.py``
  on B0's routed DEF (``build/b0/orfs/results/ihp-sg13g2/brubru/base/6_final.def``)
  writes them, as it wrote section 2.7's.

A tester reads ``REVISION`` over the ring in functional mode before the scan
program and loads B0's program on a die that reads 0x0000_00B0, as for A0
and A1 (section 6.6). ``make dft-atpg-b0`` makes B0's stuck-at patterns on
its routed netlist, and ``make dft-checks-b0`` checks them on that netlist
and writes the STIL program. As ``doc/spec.rst`` section 15.4 gives for A0
and A1, the program names revision B0 in its file name and title, and the
program, ``patterns.txt`` and ``coverage.rpt`` name the SHA-256 of the
routed netlist that the patterns were made on. Every pattern check fails on
any other netlist, so B0's program cannot be taken for A1's or the reverse.
The files are given in the following table, with paths relative to
``build/b0``.

=================================== ============================================== ===================
File                                Contents                                       Target
=================================== ============================================== ===================
``dft_checks/stil/brubru_B0.stil``  STIL program of revision B0                    ``dft-checks-b0``
``dft/patterns.txt``                the patterns with the chain order, loads,      ``dft-atpg-b0``
                                    forced inputs and fault-free responses
``dft/coverage.rpt``                coverage by class and by unit                  ``dft-atpg-b0``
``dft/faults.txt``                  every fault with its class and detecting       ``dft-atpg-b0``
                                    pattern
=================================== ============================================== ===================

B0's program is given in the following table (test time at 25 MHz), from
release 1.5's run R17 (``runs/r17_release.rst``).

======== ======================================= ================= ================= ================= =================
Revision STIL program                            Patterns          Test time         Test coverage     Netlist SHA-256
======== ======================================= ================= ================= ================= =================
B0       ``dft_checks/stil/brubru_B0.stil``      2,375             214.0 ms          96.29%            ``f1daeae9...``
======== ======================================= ================= ================= ================= =================

``make b0-views`` writes B0's hand-off views into ``build/views-b0``, as
section 8 describes: the GDS, the LEF, the Liberty and SPEF views at the
three corners, the netlist, the SDC of the four modes, and ``spares.csv``,
which lists every spare cell and revision tie of B0 with its place for a
later metal-only change.

6.8 Revision C0 (releases 1.6 to 1.8)
-------------------------------------

Revision C0 is the compact die laid out again with its clock gating
reworked for power, in B0's die and pad ring (2098 um a side, the same 60
pads in the same places, ``doc/spec.rst`` section 18). Release 1.6 built it
with B0's function and release 1.7 with B1's. Release 1.8 builds it again
with B2's function, the register ring's crossings held through a reset and
every write taking effect with its answer (sections 6.9 and 6.10), and C0
is not the part that ships: it meets its tracking and idle power targets, but
its idle cell power is above 15% of its own tracking power, a target that
it misses (``doc/spec.rst`` 18.6), and on release 1.8's layout its cell
area is 1.23% above B0's, over its limit of 1% (``doc/spec.rst`` 18.7).

C0 has the pins, supplies, clocks, resets, test modes, pin budgets and
registers of B0, and B0's board netlist, package and bond plan serve it
unchanged. A host tells it apart by reading ``REVISION`` (0x00F), which
returns 0x0000_00C0 in C0, 0x0000_00B2 in B2, 0x0000_00B1 in B1 and
0x0000_00B0 in B0 (``interface.rst`` 4.3).

A tester reads ``REVISION`` before the scan program, as for B0, and loads
C0's program on a die that reads 0x0000_00C0. ``make dft-atpg-c0`` makes
C0's stuck-at patterns on its routed netlist and ``make dft-checks-c0``
checks them and writes the STIL program; as for B0, the program and the
pattern files name the SHA-256 of the netlist that they were made on and
fail on any other. The files lie in ``build/c0`` under the names that
section 6.7 gives for B0, with C0 in place of B0, and the program is given
in the following table, from release 1.8's run R21
(``runs/r21_release.rst``).

======== ======================================= ================= ================= ================= =================
Revision STIL program                            Patterns          Test time         Test coverage     Netlist SHA-256
======== ======================================= ================= ================= ================= =================
C0       ``dft_checks/stil/brubru_C0.stil``      2,600             234.3 ms          96.55%            ``13bb90db...``
======== ======================================= ================= ================= ================= =================

``make c0-views`` writes C0's hand-off views into ``build/views-c0``, as
section 8 describes, with ``spares.csv``, the list of C0's spare cells and
revision ties with their places for a later metal-only change. A metal
change of C0 passes its leaf guard, 0.216 ns as for B0, whose tree aim it
shares (``doc/spec.rst`` 16.3).

6.9 Revision B1 (release 1.7)
-----------------------------

Revision B1 shipped in release 1.7. It is B0's base layers with a
metal-only change (``doc/spec.rst`` section 19) that holds the register
ring's crossings through a reset of either domain: a command that ``rst_n``
or the start of a memory test overtakes after the core has committed it is
answered with its own result, and a frame sent while ``ring_rst_n`` is
asserted loads nothing into the command that the core takes
(``interface.rst`` 4.1). Revisions B1, B2 and C0 carry this change. Releases
1.0 and 1.1 and revisions A0, A1 and B0 do not: on those dies such a command
is answered with status 0 and data 0, or status 0 for a refused schedule
write, so a host that asserts ``rst_n`` or starts a memory test with a
command in flight must ignore that command's response and send the
command again.

B1 has B0's die, pad ring, pins, supplies, clocks, resets, test modes, pin
budgets and registers, and B0's board netlist, package and bond plan serve
it unchanged. A host tells it apart by reading ``REVISION`` (0x00F), which
returns 0x0000_00B1 in B1 and 0x0000_00B0 in B0.

A tester reads ``REVISION`` before the scan program and loads B1's program
on a die that reads 0x0000_00B1. ``make dft-atpg-b1`` makes B1's stuck-at
patterns on its routed netlist and ``make dft-checks-b1`` checks them and
writes the STIL program, which names revision B1 and the SHA-256 of B1's
routed netlist and fails on any other netlist, B0's among them. The files
lie in ``build/b0`` under ``dft_b1`` and ``dft_checks_b1``, and the program
is given in the following table, from release 1.7's run R20
(``runs/r20_release.rst``).

======== ========================================== ================= ================= ================= =================
Revision STIL program                               Patterns          Test time         Test coverage     Netlist SHA-256
======== ========================================== ================= ================= ================= =================
B1       ``dft_checks_b1/stil/brubru_B1.stil``      2,341             211.0 ms          96.30%            ``3b4b8336...``
======== ========================================== ================= ================= ================= =================

``make b1-views`` writes B1's hand-off views into ``build/views-b1``, as
section 8 describes. B1 takes two of B0's spare cells (groups 35 and 28),
so a later metal-only change on B0's base layers starts from B1's final
database and finds the remaining spares as ``make b0-views`` lists them,
less those two.

6.10 Revision B2 (release 1.8)
------------------------------

Revision B2 is the part that ships. It is B1's base layers, which are B0's,
with a second metal-only change (``doc/spec.rst`` section 20) that lets
every register write take effect in the core cycle in which its answer is
committed. A write that ``rst_n`` or the start of a memory test overtakes
is then answered with status 0 and has taken effect, or with status 1 and
changed nothing (``interface.rst`` 4.1). Revisions B2 and C0 carry this
change. Releases 1.0 and 1.1 and revisions A0, A1, B0 and B1 do not: on
those dies a write overtaken in the three core cycles before its commit is
answered with status 1 though it took effect. Only two such effects outlive
the reset, a schedule word over ``rst_n`` and ``IRQ_ENABLE`` bit 5 over a
memory test. A host of those dies must therefore write again, after the
reset, every schedule word whose write was answered with status 1, and
must wait for the answer of an ``IRQ_ENABLE`` write before it raises
``bist_en``.

B2 has B0's die, pad ring, pins, supplies, clocks, resets, test modes, pin
budgets and registers, and B0's board netlist, package and bond plan serve
it unchanged. A host tells it apart by reading ``REVISION`` (0x00F), which
returns 0x0000_00B2 in B2.

A tester reads ``REVISION`` before the scan program and loads B2's program
on a die that reads 0x0000_00B2. ``make dft-atpg-b2`` makes B2's stuck-at
patterns on its routed netlist and ``make dft-checks-b2`` checks them and
writes the STIL program, which names revision B2 and the SHA-256 of B2's
routed netlist and fails on any other netlist. The files lie in
``build/b0`` under ``dft_b2`` and ``dft_checks_b2``, and the program is
given in the following table, from release 1.8's run R21
(``runs/r21_release.rst``).

======== ========================================== ================= ================= ================= =================
Revision STIL program                               Patterns          Test time         Test coverage     Netlist SHA-256
======== ========================================== ================= ================= ================= =================
B2       ``dft_checks_b2/stil/brubru_B2.stil``      2,331             210.1 ms          96.30%            ``51978449...``
======== ========================================== ================= ================= ================= =================

``make b2-views`` writes B2's hand-off views into ``build/views-b2``, as
section 8 describes. B2 takes seven more of B0's spare cells, all in group
36, so a later metal-only change on these base layers starts from B2's
final database and finds the remaining spares as ``make b0-views`` lists
them, less B1's two and B2's seven.

7 Power and IR drop
===================

7.1 Power
---------

The power figures are given in the following table. Cell power counts the
standard cells and the SRAMs, and leaves out the pads.

=============================== ========= ================================================ ================= ====
Figure                          Value     Workload                                         Corner            Run
=============================== ========= ================================================ ================= ====
Idle cell power                 2.590 mW  ``+test=idle``, every lane parked, the sample    typical, 1.20 V,  R11
                                          and ring clocks running                          25 C
Full-tracking cell power        18.639 mW ``+test=track``, every lane tracking with the    typical, 1.20 V,  R11
                                          schedule running                                 25 C
Idle over tracking              13.9%     limit 15%                                        typical           R11
Idle over tracking, pads in     21.9%     the target is on cell power                      typical           R11
Virus power                     81.0 mW   virus window of ``+test=workload`` (22.8 us),    typical, 1.20 V,  R11
                                          plus a write in every cycle for the four         25 C
                                          single-port SRAMs
=============================== ========= ================================================ ================= ====

The idle and tracking figures come from the netlist simulations of
``make power-ratio`` with the extracted parasitics. The virus figure is the
sign-off power check on the routed netlist, which takes the typical corner
because ``[power]`` in ``signoff/brubru.toml`` names none. Of the
81.0 mW, the pads draw 6.54 mW and the SRAMs 29.14 mW, the estimate of
section 10 included (R11 report, ``pad_power_mw`` and ``macro_power_mw``). The virus window
runs from 221,173 ns to 243,973 ns of the workload run (R11,
``runs/signoff.csv``).

7.2 Static IR drop
------------------

The worst static drop on each core rail at the virus power is given in the
following table (R11, ``runs/ir_vdd.png`` and ``runs/ir_vss.png``),
with each rail fed at its five supply pads. The limit is 1.6% of 1.2 V (19.2 mV)
per rail at the virus power (``signoff/brubru.limits.toml``).

==== ================ ==================== ============================ ====================
Rail Worst at 81.0 mW At 101.3 mW (1.25 x) Place of the worst drop (um) Margin to 19.2 mV
                                                                        at 1.25 x
==== ================ ==================== ============================ ====================
VDD  5.39 mV (0.449%) 6.74 mV (0.561%)     (1281.6, 1357.0)             12.46 mV (1.04 pts)
VSS  4.50 mV (0.375%) 5.63 mV (0.469%)     (1550.4, 1459.1)             13.57 mV (1.13 pts)
==== ================ ==================== ============================ ====================

In a static analysis the drop scales linearly with current, so the figures
at 1.25 times the virus power are the measured drops multiplied by 1.25,
and the margin is what remains of the limit of 19.2 mV there. Both rails
drop most over the lane array, where the root clock gates sit.

The specification allows Metal5 straps over hot spots that the IR maps show
(``doc/spec.rst`` section 10). No hot-spot strap was needed, because the worst drop was far inside the limit,
so the maps before and after that step are one map. No grid change was
made, so no timing was lost to one.

8 Hand-off views
================

``make views`` writes the hand-off views of release 1.1 into
``build/views``, as in the following table; ``make views-1.0`` writes
release 1.0's into ``build/views-1.0``, ``make compact-views`` those of the
compact die's revision A0 into ``build/views-compact``, ``make a1-views``
revision A1's into ``build/views-a1`` and ``make b0-views`` revision B0's
into ``build/views-b0``. The routed layout and the GDS come first, from
``make signoff`` on a clean checkout or from ``make eco``, ``make compact``
or ``make b0``, which build them without the sign-off. File sizes and
checksums of a release are kept in its record in ``runs/``.

======= =========================== ========================================================
View    File                        Contents
======= =========================== ========================================================
GDS     ``brubru.gds``              the chip with seal ring and fill, top cell ``brubru``,
                                    the file that the sign-off judged
LEF     ``brubru.lef``              abstract of the die outline and its pins
Liberty ``brubru_<corner>.lib``     timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C``
                                    and ``fast_1p32V_m40C``, each written in a session of
                                    its own with that corner's parasitics
Verilog ``brubru.v``                final netlist with pad cells and stitched scan chains
SPEF    ``brubru_<corner>.spef``    the sign-off command's extraction of the final layout
                                    at each of the three corners
SDC     ``brubru_<mode>.sdc``       constraints of ``func``, ``bist``, ``shift`` and
                                    ``capture``, each the mode's constraint files of
                                    ``signoff/brubru_common.toml`` in order
Spares  ``spares.csv``              A0 and B0: every spare cell and revision tie with its
                                    group, cell, place in um, orientation and, for a
                                    flop, its clock net
Lists   ``SIZES``, ``SHA256SUMS``   size and SHA-256 checksum of every view
======= =========================== ========================================================

The target stops with an error when a view is missing or empty.
The timing models are written from the functional mode's clocks and
exceptions without a board driver (``flow/views.tcl``), so the integrator
adds the drivers and loads of the board.

9 Netlist simulations
=====================

The routed netlist (``6_final.v``, scan chains stitched) is simulated in zero
delay with the kit's cell, pad and SRAM models, as in the following table. The
runs check connections and logic, and the timing rests on the static
analysis of section 5.

=================== ======================================================== ==============================================
Target              Run                                                      Result
=================== ======================================================== ==============================================
``make scan-sim``   four chains shifted together at 25 MHz (40 ns) with      R11: chains of 2,225, 2,224, 2,224 and 2,224
                    zeros, alternating, random and ones blocks of each       flops, 26,691 bits compared, none wrong
                    chain's length, and every bit checked at ``scan_out``
                    exactly the chain's length later
``make xreset-sim`` control outputs watched from unknown registers through   R11: no control output unknown
                    the minimum-length resets
``make bist-sim``   the testbench's ``bist`` run (the test started by        R11 netlist: the fault-free run passes with
                    ``bist_en`` and by ``BIST_CTRL``), then ``bist_stuck``   ``bist_done`` seen for both starts. In each
                    with one read bit stuck in each of the six macros in     stuck-bit run ``bist_done`` rises 5,125
                    turn (port B on ``u_loop_state1``), on the kit's         cycles after ``bist_en``, and ``bist_fail``
                    behavioural SRAM models                                  in pass 0 for port A, in pass 1 for port B
``make eco-checks`` the release 1.1 testbench on the ECO's netlist: the      R12 netlist: every run passes, each stuck
                    ``bist`` run reads ``BIST_RESULT``, and 12               port's flag alone is set, and a fault on the
                    ``bist_stuck`` runs fault each of the eight read ports   last read shows in the first read with
                    once and port B of ``u_loop_state1`` from the last read  ``DONE``; scan, reset and power checks as
                                                                             for release 1.0
=================== ======================================================== ==============================================

10 Not run and estimated
========================

The checks that were not run, and the figures that rest on estimates, are
listed in the following table.

================================ ================================================================
Item                             State
================================ ================================================================
Kit's extra DRC rules            not run by the sign-off, because at over 10,000 cells they run
                                 on one core for over an hour (``[decks] extra_rules =
                                 false``). Run once on the compact die with ``make drc-extra``;
                                 every marker class, the 765 bond pad markers included, lies in
                                 one kit cell or where two kit cells abut (R14,
                                 ``runs/r14_drc_extra.rst``)
SRAM timing                      rests on the kit's Liberty views of the macros. The kit's only
                                 fast view of them is at -55 C, beside the cells' -40 C
                                 (``flow/views.tcl``)
SRAM behaviour                   the netlist simulations use the kit's behavioural models, and
                                 the two-port one is the kit's ideal behavioural core
                                 (``checks/checks_sim.mk``)
SRAM power                       rests on the kit's Liberty tables at the typical corner and is
                                 an estimate (``checks/README.rst``)
SRAM power added to the virus    an estimate of a write in every cycle from Liberty write
                                 energies (33.45 pJ and 63.44 pJ at 133.0 MHz), 4.45 mW on each
                                 ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and 8.44 mW on each
                                 ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 25.78 mW of the 81.0 mW
                                 (``[power] macro_mw`` in ``signoff/brubru.toml``)
IR drop                          static only, on VDD and VSS. Dynamic drop, current density and
                                 the I/O rails were not analysed, and the pads' own current is
                                 left out
Power ratio activity             one seed of each run, and the tracking window includes
                                 blanking, so the ratio errs high (``checks/README.rst``)
Netlist simulations              zero delay, so they show the chains' connections and lockup
                                 latches but not their hold timing, which the static analysis
                                 covers
Reset simulation                 the three resets together at their minimum lengths, not each
                                 reset alone (``checks/README.rst``)
BIST stuck-bit coverage          one stuck bit a read port (bit 16 of the 32-bit words, bit 32 of
                                 the 64-bit words), not every bit of every macro; release 1.1
                                 faults each of the eight read ports once, and port B of
                                 ``u_loop_state1`` from the test's last read on
Release 1.1 flops                the 22 flops of the ECO are on no scan chain, so shift and capture
                                 do not reach them
Scan capture patterns            only for the compact die (release 1.3): stuck-at patterns, no
                                 transition patterns. Coverage is the project's own fault
                                 simulation; no fault is proved redundant (R14)
================================ ================================================================
