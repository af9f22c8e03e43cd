.. ============================================================================
.. interface.rst : pins, registers and records of Brubru-PTR
.. ============================================================================

=============================
Brubru-PTR interface
=============================

Brubru-PTR takes 4-bit I and Q samples from the RF chip, tracks up to
``CHANNELS`` time-slotted pseudolites in parallel lanes, closes their carrier
and code loops in one loop engine and streams one measurement record per
epoch and lane. The host configures it over a serial register ring. This
document states what is seen at the pins and in the registers, exactly
enough to verify the chip from its pins. ``CHANNELS`` is 6, as set from the first synthesis.

1 Pins
======

The chip has 42 signal pins, listed in the following table. Directions are
seen from the chip.

=================== ===== ======= ==================================================
Pin                 Dir   Edge    Function
=================== ===== ======= ==================================================
``smp_clk``         in    west    sample clock forwarded by the RF chip, 40.92 MHz
``smp_rst_n``       in    west    sample domain reset, active low
``smp_i[3:0]``      in    west    in-phase sample, two's complement
``smp_q[3:0]``      in    west    quadrature sample, two's complement
``meas_clk``        out   east    forwarded output clock, ``core_clk`` / 8
``meas_valid``      out   east    ``meas_data`` holds a record byte
``meas_data``       out   east    record byte, 8 bits
``ring_clk``        in    north   register ring clock from the host, 10 MHz
``ring_rst_n``      in    north   ring domain reset, active low
``ring_frame``      in    north   one-cycle pulse that latches the ring segment
``ring_sdi``        in    north   ring serial data in
``ring_sdo``        out   north   ring serial data out
``irq``             out   north   interrupt, active high
``rst_n``           in    north   core domain reset, active low
``tp_in``           in    north   time pulse, asynchronous, rising edge active
``core_clk``        in    south   core clock, 133 MHz
``test_mode``       in    south   test mode, static
``scan_en``         in    south   scan shift enable, static in each mode
``scan_in[3:0]``    in    south   scan chain inputs
``scan_out[3:0]``   out   south   scan chain outputs
``bist_en``         in    south   start memory BIST, static
``bist_done``       out   south   memory BIST finished
``bist_fail``       out   south   memory BIST found a fault
=================== ===== ======= ==================================================

In functional use ``test_mode``, ``scan_en`` and ``bist_en`` are low and
``scan_in`` is ignored. ``scan_out`` is low outside test mode. ``tp_in``
stays high and low for at least two ``core_clk`` periods (15.1 ns).

2 Clocks and resets
===================

``core_clk``, ``smp_clk`` and ``ring_clk`` are mutually asynchronous. Each
domain has its own reset pin. A reset is asserted asynchronously and released
through a synchronizer in its own domain. Every crossing between two domains
is cleared at both ends when either domain is reset, and the far end takes
the reset through its own synchronizer for assertion as well as release, so
a register of a running domain never changes on an asynchronous edge. A
reset of one domain alone is legal at any time.

The effect of each reset is given in the following table. The minimum length
covers three cycles of every clock that must observe the reset plus the
synchronizers, and the testbench applies resets of exactly that length.

============== ========== ================================================ ==============================================
Reset          Minimum    Clears                                           Seen by the other domains while held
============== ========== ================================================ ==============================================
``rst_n``      400 ns     every core register: lanes parked, loop engine,  ring: every command is answered at once with
                          state-valid bits, registers at their reset       status 1 (core in reset); sample side: the
                          values, counters, timebase, sequencer, record    FIFO write side is closed and samples are
                          queue and measurement FIFO emptied, output idle  discarded; ``irq`` low
                          (``meas_valid`` low), BIST results
``smp_rst_n``  200 ns     sample capture, FIFO write pointer; the core     core: no sample strobes, FIFO read side held
                          read side is cleared as well                     empty; lanes keep their state and wait
``ring_rst_n`` 400 ns     ring segment, frame logic, pending command,      core: a register access in progress completes
                          ``ring_sdo`` and ``irq`` low                     whole or is dropped whole, and no new access
                                                                           starts until the ring side is released
============== ========== ================================================ ==============================================

After ``rst_n`` is released, the first ring command may follow at once and
is answered with status 0 once the core has left reset (at most 4
``ring_clk`` cycles after release), otherwise with status 1. The sample FIFO
opens its write side only when both ``rst_n`` and ``smp_rst_n`` are released.
Samples presented while it is closed are not counted anywhere.

3 Sample input
==============

``smp_i`` and ``smp_q`` are sampled on the rising edge of ``smp_clk``. Every
sample written into the FIFO is delivered once, in order, to the core as a
sample strobe. At 133 MHz the strobes are 3 or 4 core cycles apart nominally
and 2 to 5 cycles apart when a pointer synchronizer resolves late. A sample
that finds the 8-entry FIFO full is discarded and counted in
``SAMPLES_DROPPED``. This cannot happen while the core is running, because
the core takes a sample whenever the FIFO is not empty. The core never takes
samples in two cycles running. The write side opens at the second
``smp_clk`` edge after both resets have left their synchronizers, that is,
at the later of the fourth ``smp_clk`` edge after ``smp_rst_n`` is released
and the second ``smp_clk`` edge after the core leaves reset (two
``core_clk`` edges after ``rst_n`` is released). The sample presented at
that edge is the first counted. Samples already written when ``smp_rst_n``
is asserted can still be delivered for up to 3 core cycles.

``SAMPLE_COUNT`` counts strobes since the core left reset. The sample stamp
of a record is bits 23:0 of the count of the last sample of its epoch, the
first strobe after reset being sample 0.

The latency of a sample is seen in the record of an epoch that it ends.
With ``core_clk`` at 133 MHz and ``smp_clk`` at 40.92 MHz, the epoch-end
stamp (word 0) is 12 or 13 more than ``TIMEBASE`` in the core cycle in
which the ``smp_clk`` edge that presented the sample falls, by the phase of
the two clocks, and 1 more again where a synchronizer resolves late. The
figures are from run R21f, a simulation of the RTL of revision B2 at four
phases of the clocks (``make interface-figures``).

4 Register ring
===============

4.1 Frame format
----------------

The ring segment of one chip is a 48-bit shift register between ``ring_sdi``
and ``ring_sdo``. On each rising edge of ``ring_clk`` with ``ring_frame`` low
and no command in flight, the segment shifts by one bit toward the most
significant end: bit 0 takes ``ring_sdi`` and ``ring_sdo`` shows bit 47. The
host therefore sends the most significant bit first. Chips can be chained
with ``ring_sdo`` to the next ``ring_sdi``.

A rising edge of ``ring_clk`` with ``ring_frame`` high latches the segment as
a command and does not shift. The command is carried to the core, executed
there, and its response is loaded into the segment. The segment holds for
exactly ``RESPONSE_CYCLES`` = 8 ``ring_clk`` edges after the frame edge,
whether the response came sooner or not, and the response is in place by
the eighth, so the host must wait 8 cycles before it shifts the next
segment. Bits shifted in during that wait are lost.

The command and response formats are given in the following table.

=========== ======================= ===============================================
Bits        Command                 Response
=========== ======================= ===============================================
47          1 write, 0 read         status bit 1
46          0                       status bit 0
45:44       0                       0
43:32       word address            address of the command
31:0        write data              read data (0 for a write or an error)
=========== ======================= ===============================================

After ``ring_rst_n`` is released the segment's shift enable passes the
two-stage synchronizer of the ring domain, so the segment shifts from the
third rising edge of ``ring_clk`` after the release. Bits sent on the first
two edges are lost.

The ring serves functional operation only. In test mode its domain runs on
``core_clk``, so a response can miss the 8-cycle window, and its status is
then not defined.

A command that the core has not answered by the eighth edge is answered with
status 1. A write to a read-only register completes with status 0 and
changes nothing, and ``BIST_CTRL`` reads 0.

The status codes are: 0 done, 1 core in reset (also during memory BIST,
except a read of ``BIST_RESULT``, see 10.1), 2 busy (schedule memory access
while a bank swap is armed), 3 no register at the address. A write with
status other than 0 changes nothing. The first response after
``ring_rst_n`` is released is all zeros, and a frame sent while
``ring_rst_n`` is asserted starts no command.

A command that ``rst_n`` or the start of a memory test overtakes is
answered with status 1 if the core had not committed it, and otherwise with
its own result: status 0 and the data read, or status 2 for a refused
schedule access. A write takes effect in the core cycle in which its
answer is committed, so a write answered with status 1 changed nothing,
and one answered with status 0 took effect even where the reset or the
test followed at once. This holds in revisions B2 and C0; section 4.3
gives the answer of the earlier dies.

4.2 Register map
----------------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. Reset
values apply after ``rst_n``. The registers are listed in the following table.

======== ========================= ==== ============ ====================================================
Address  Name                      Type Reset        Contents
======== ========================= ==== ============ ====================================================
0x000    ``ID``                    RO   0xB2B2_0006  0xB2B2_0000 plus ``CHANNELS``
0x001    ``LANE_RUN``              RW   0            bit n starts (0 to 1) or parks (1 to 0) lane n
0x002    ``LANE_ACTIVE``           RO   0            bit n: lane n's clock runs (running or draining)
0x004    ``HOLD_THRESHOLD``        RW   1            [15:0] least unblanked count that updates the loops
0x005    ``DETECT_THRESHOLD``      RW   0xFFF        [11:0] pulse detector threshold
0x006    ``LOOP_CTRL``             RW   0            loop filter enables and gains, see 8.3
0x007    ``SCHED_CTRL``            RW   0            [0] enable, [1] align to ``tp_in``, [2] swap armed
                                                     (write 1 arms), [3] active bank (RO)
0x008    ``SCHED_TIMING``          RW   0x0000_0001  [15:0] slot length in samples (0 acts as 1),
                                                     [23:16] index of the last slot of the frame
0x009    ``IRQ_STATUS``            W1C  0            [0] record dropped, [1] overrun, [2] time pulse,
                                                     [3] bank swap done, [4] sample dropped,
                                                     [5] memory test done (revisions A1, B0, B1,
                                                     B2 and C0, see 11)
0x00A    ``IRQ_ENABLE``            RW   0            same bits as ``IRQ_STATUS``
0x00B    ``BIST_CTRL``             WO   0            [0] write 1 to start memory BIST
0x00C    ``TIMEBASE``              RO   0            core cycles since the core left reset
0x00D    ``TP_STAMP``              RO   0            ``TIMEBASE`` at the last ``tp_in`` rising edge
0x00E    ``BIST_RESULT``           RO   0            memory test result by read port, see 10.1
                                                     (release 1.1 on; status 3 in release 1.0)
0x00F    ``REVISION``              RO   see 4.3      [7:4] base letter, [3:0] metal number: 0xA0 in
                                                     revision A0, 0xA1 in A1, 0xB0 in B0, 0xC0 in C0
                                                     (compact die of release 1.4 on; status 3 before)
0x010    ``DUMPS_ACCEPTED``        RC   0            dumps granted to the loop engine; a read also
                                                     copies ``TIMEBASE`` into ``SNAPSHOT_TIME``
0x011    ``OVERRUNS``              RC   0            epochs discarded because the dump still waited
0x012    ``RECORDS_DROPPED``       RC   0            records not stored, see 9.2
0x013    ``SAMPLES_DROPPED``       RC   0            samples discarded at a full sample FIFO
0x014    ``SNAPSHOT_TIME``         RO   0            ``TIMEBASE`` in the cycle ``DUMPS_ACCEPTED`` was read
0x015    ``SAMPLE_COUNT``          RO   0            sample strobes since the core left reset
0x100+   ``CARRIER_FREQ`` n        RW   0            lane n at 0x100 + 16 n: carrier NCO word
0x101+   ``CODE_FREQ`` n           RW   0            lane n at 0x101 + 16 n: code NCO word
0x102+   ``CODE_INIT`` n           RW   0            lane n at 0x102 + 16 n: [9:0] G2 seed,
                                                     [20:10] half-chip position, [25:21] pseudolite
                                                     index, [26] near
0x103+   ``EPOCH_LEN`` n           RW   40920        lane n at 0x103 + 16 n: [15:0] samples per epoch,
                                                     0 acts as 1
0x200+   schedule word s           RW   none         0x200 + s, s = 0 to 255: word s of the inactive bank
======== ========================= ==== ============ ====================================================

RC counters count up, wrap at 2^32, and are cleared by a write of any value.
An access executes in one core cycle and is committed three cycles later. A
read takes its data when it executes and a write takes effect when it is
committed (in revisions B2 and C0; earlier dies write when the access
executes). A read of a counter and ``SNAPSHOT_TIME`` refer to the cycle in
which the access executes. A read of ``TIMEBASE`` or ``SAMPLE_COUNT`` returns the value two
cycles after the access executes. An interrupt event in the cycle of its own
W1C clear leaves the bit set.
A lane's configuration registers are read only at its start, so they can
be written while it runs for its next start. ``EPOCH_LEN`` is the exception:
it is used as it stands at every sample. Lane registers of a lane number
at or above ``CHANNELS`` do not exist (status 3).

4.3 Revision register
---------------------

``REVISION`` (0x00F, read-only) tells the revisions of the compact die
apart. Bits 7:4 hold the base letter, which counts the tapeouts of new base
layers and is coded as the hexadecimal digit of the same name (A is 0xA).
Bits 3:0 hold the metal number, which counts the metal-only changes made on
those base layers, starting from 0. Bits 31:8 read 0. The value of each
revision is given in the following table.

======== ======= =========== ============ ============ ==============================================
Revision Release Base letter Metal number Value        Layers
======== ======= =========== ============ ============ ==============================================
A0       1.4     A           0            0x0000_00A0  base layers with spare cells
A1       1.4     A           1            0x0000_00A1  A0's base layers, metal and vias changed
B0       1.5     B           0            0x0000_00B0  new base layers with spare cells, A1's function
B1       1.7     B           1            0x0000_00B1  B0's base layers, metal and vias changed
B2       1.8     B           2            0x0000_00B2  B1's base layers, metal and vias changed
C0       1.8     C           0            0x0000_00C0  new base layers with spare cells, B2's function
======== ======= =========== ============ ============ ==============================================

The base letter is a constant of the RTL. Each bit of the metal number is
taken from a pair of tie cells, so that a metal-only change can set it
without touching the base layers. Releases 1.0 to 1.3 have no ``REVISION``
register and answer a read of 0x00F with status 3.

Revisions B0, B1, B2 and C0 have the pins and registers of A1. Their
ports, register map and reset values are those that this document gives
for A1, and only the value of ``REVISION`` differs. B0 behaves as A1 cycle
for cycle. B1, B2 and C0 answer a command that ``rst_n`` or a memory test
start overtakes after the core has committed it with the command's own
result, as section 4.1 gives. In B0, A1, A0 and releases 1.0 to 1.3 such a
command is answered with status 0 and data 0, and a refused schedule write
among them with status 0, though it changed nothing.

B2 and C0 let a write take effect when it is committed, together with its
answer. B1 and every earlier die write when the access executes, three core
cycles before the commit, so a write that ``rst_n`` or a memory test start
overtakes between the two is answered with status 1 though it took effect.
Most registers are cleared by the same reset, so only two effects remain:
a schedule word, which ``rst_n`` keeps, and ``IRQ_ENABLE`` bit 5, which a
memory test keeps. C0 differs from B2 in its clock gating alone, which
changes its power and not its function.

5 Lanes
=======

5.1 Start and park
------------------

Writing 1 to bit n of ``LANE_RUN`` while it is 0 starts lane n in the next
core cycle. The start loads the carrier and code NCO words from
``CARRIER_FREQ`` and ``CODE_FREQ``, sets both NCO phases to 0, loads the
code generator (G1 all ones, G2 the seed) and the half-chip position from
``CODE_INIT``, clears the accumulators and the epoch and unblanked counters,
and clears the lane's state-valid bit in the loop engine. The first sample
strobe after the start is sample 0 of the lane's first epoch.

Writing 0 parks the lane: it integrates no further sample from the next
core cycle on, and an unfinished epoch is discarded without a dump. A dump
that waits for the engine is still served, its reload still lands, and its
record is still written. The lane's clock stops only when none of these is
pending (``LANE_ACTIVE`` then reads 0). Writing 1 again while
``LANE_ACTIVE`` is still 1 starts the lane as above once the pending dump
has been granted and every outstanding reload has landed, so that no old
reload overwrites the start words and no old state write sets the
state-valid bit that the start cleared.

5.2 NCOs and code generator
---------------------------

Both NCOs are 32-bit phase accumulators that advance by their word on every
sample strobe that the lane takes, after the sample has been processed with
the old phase. The carrier phase of sample k is therefore k times the
carrier word, modulo 2^32, while the word is unchanged. A reload changes a
word in the cycle in which it arrives, with no regard to strobes.

A carry out of the code NCO is one half-chip tick. The half-chip position
h counts ticks modulo 2046. A start position of 2046 or 2047 counts on as
(h + 1) modulo 2046, to 1 or 2. The code generator is two 10-stage linear
feedback shift registers, G1 with polynomial 1 + x^3 + x^10 and G2 with
1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10 (in Fibonacci form, output of stage
10, G1 starting at all ones and G2 at the seed), and the Gold chip is the
exclusive OR of both outputs. A generator built as a 90/150 hybrid cellular
automaton with the same sequences is equivalent at the pins.

The generator output is the early chip. The prompt chip is the early chip
one half-chip tick earlier, and the late chip two ticks earlier. Until the
first and second tick after a start, prompt and late equal the early chip.
The generator steps on each tick that makes h odd. A chip value of 0 counts
as +1 and 1 as -1. Seed bit k loads stage k + 1 of G2, so bit 9 is the
stage whose output is taken.

5.3 Wipeoff and blanking
------------------------

The carrier phase bits 31:29 select one of eight values of (cos, sin):
(2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1) for
index 0 to 7. The wiped sample is I = i cos + q sin and Q = q cos - i sin.

A lane's slot window is bit p of the current schedule word, where p is the
lane's pseudolite index. With the sequencer disabled every window is open.
Whether a sample is integrated follows from the window, the detector flag of
that sample and the lane's near bit, as in the following table.

====== ====== ===== ===========
Window Flag   Near  Sample
====== ====== ===== ===========
0      any    any   blanked
1      0      any   integrated
1      1      0     blanked
1      1      1     integrated
====== ====== ===== ===========

Every sample taken by a running lane counts toward its epoch. An
integrated sample adds +I and +Q, or -I and -Q for a chip of -1, to each of
the six 24-bit accumulators (early, prompt and late, I and Q) with its own
chip, and increments the unblanked count. A blanked sample changes neither.

5.4 Epochs, dumps and overruns
------------------------------

An epoch ends at the sample that makes its sample count reach or pass the
lane's ``EPOCH_LEN``, so a length written shorter than the running count ends the
epoch at its next sample. In the cycle after that sample, the six accumulators, the
unblanked count, the current NCO words, the carrier and code phases (bits
31:8, after the last sample's advance), the half-chip position and the
stamps move into the lane's dump registers, and a new epoch starts with
cleared accumulators. The lane then requests the loop engine and the
measurement writer.

If the dump registers still wait for the engine's grant when the next epoch
ends, the new epoch's results are discarded, ``OVERRUNS`` counts one, and
the waiting dump is kept and marked with the overrun flag. If the engine has
taken the dump but the writer has not, the old record is dropped and counted
in ``RECORDS_DROPPED``, and the new dump is captured. A grant or a take in
the cycle of the epoch end counts as in time, so the new epoch is captured
with no overrun and no drop. The overrun flag is set on the held record when
the discarded epoch ends.

6 Pulse detector
================

The power of a sample is i^2 + q^2 (0 to 128). The detector sums the power
of the current sample and the 15 before it (0 to 2048), and raises the
flag of the current sample when the sum exceeds ``DETECT_THRESHOLD``. After
``rst_n`` the missing earlier samples count as 0. ``smp_rst_n`` alone leaves
the history as it is.

7 Schedule sequencer
====================

The sequencer counts sample strobes into slots of ``SCHED_TIMING`` [15:0]
samples and slots into frames of last slot index + 1 slots. The schedule
word of slot s is word s of the active bank, and bit p of it is the window
of pseudolite p for every sample of slot s. A change of ``SCHED_CTRL`` [0]
from 0 to 1 starts a frame at slot 0 with the next strobe, and a write of
1 while it is 1 does not. With ``SCHED_CTRL`` [1] set, a rising edge on
``tp_in`` restarts the frame at slot 0 with the first strobe at least 2
cycles after the synchronized edge. ``tp_in`` high when ``rst_n`` is
released counts as a rising edge. ``SCHED_TIMING`` is written only while
the sequencer is disabled.

The host loads the inactive bank at 0x200 to 0x2FF and arms a swap by
writing 1 to ``SCHED_CTRL`` [2]. At the next frame boundary the banks swap,
``SCHED_CTRL`` [2] clears, [3] toggles and ``IRQ_STATUS`` [3] is set. A
restart by ``tp_in`` is a frame boundary, so an armed swap takes effect with
it. With the sequencer disabled the swap takes effect at once. While a swap
is armed, every schedule memory access is refused with status 2 and changes
nothing, so the schedule handed over runs intact. A swap armed within one
sample period of the frame boundary may take effect at the boundary after.

8 Loop engine
=============

8.1 Pipeline and latency
------------------------

The engine accepts one dump per core cycle, granted round robin over the
lanes that request. The reload latency, from the cycle in which the grant
register loads to the cycle in which the lane's NCO words change, is exactly
``RELOAD_LATENCY`` = 9 cycles. A lane's request is first seen by the
arbiter in the cycle after its dump registers load, so the wait for the
grant is the grant stamp minus the epoch-end stamp minus 1, and it is at
most ``CHANNELS`` - 1 cycles.

8.2 Discriminators and normalization
------------------------------------

Let c be the unblanked count. An epoch with c below max(``HOLD_THRESHOLD``,
1) holds: loop state and NCO words stay, and the record carries the hold
flag and the words of the dump. The reload message still reaches the lane
with its hold bit set, so the lane counts it as landed, and no word
changes. A held dump is never marked seeded, and the state-valid bit stays
clear after it. Otherwise:

* Costas: Dc = QP if IP >= 0, else -QP.
* Early minus late: Dk = (\|IE\| + \|QE\|) - (\|IL\| + \|QL\|).
* p is the position of the leading one of c (0 to 15), and m is bits
  p-1 to p-6 of c, zero-filled below bit 0, as a 6-bit index.
* R = floor(2^23 / (64 + m)), an 18-bit unsigned reciprocal.
* D18 = D shifted right arithmetically by max(p - 10, 0), saturated to
  18 bits signed (-131072 to 131071).
* The scaled discriminator is S = (D18 R) shifted right arithmetically by
  7 + min(p, 10).

S is D / c in units of 2^-10, close to the discriminator per unblanked
sample, so the loop gain does not depend on blanking. The epoch length is
constant and is taken into the gains.

8.3 Loop filters
----------------

The loop state of a lane is two 32-bit words, the carrier integrator Wc and
the code integrator Wk. ``LOOP_CTRL`` holds: [0] carrier loop enable,
[1] code loop enable, [8:4] Kc1, [13:9] Kc2, [18:14] Kk1, [23:19] Kk2. With
T(S, K) = (S 2^K) shifted right arithmetically by 16 and taken modulo
2^32:

* carrier: Wc' = Wc + T(Sc, Kc2) and Fc' = Wc' + T(Sc, Kc1)
* code: Wk' = Wk + T(Sk, Kk2) and Fk' = Wk' + T(Sk, Kk1)

A disabled loop leaves its integrator and sends Fc' = Wc (or Fk' = Wk).
While the lane's state-valid bit is clear, Wc and Wk are taken from the NCO
words of the dump, the record is marked seeded, and the bit is set when the
state is written. Two dumps of one lane may follow each other by two cycles.
The younger one then uses the state written by the older one. Sums are
modulo 2^32.

9 Measurement records
=====================

9.1 Record format
-----------------

A record is six 64-bit words, streamed word 0 first and each word most
significant byte first (48 bytes). Its fields are given in the following
table.

====== ======== ==============================================================
Word   Bits     Field
====== ======== ==============================================================
0      63:60    0xA, record header
0      59:56    lane
0      55       hold
0      54       seeded
0      53       overrun
0      52:48    0
0      47:32    unblanked count
0      31:0     timebase at the epoch end (cycle the dump registers load)
1      63:48    bits 15:0 of the timebase at the grant
1      47:32    bits 15:0 of the timebase at the NCO load (when the reload
                would land, for a hold)
1      31:8     sample stamp
1      7:0      0
2      63:40    carrier phase, bits 31:8
2      39:16    code phase, bits 31:8
2      15:5     half-chip position
2      4:0      0
3      63:40    prompt I
3      39:16    prompt Q
3      15:0     early I, bits 23:8
4      63:56    early I, bits 7:0
4      55:32    early Q
4      31:8     late I
4      7:0      late Q, bits 23:16
5      63:48    late Q, bits 15:0
5      47:16    carrier NCO word loaded (dump's word for a hold)
5      15:0     code NCO word loaded, bits 31:16
====== ======== ==============================================================

The low half of the loaded code word is not carried.

9.2 Storage and drops
---------------------

Each lane holds one record until the writer takes it, and the writer takes
one record every 3 cycles into the FIFO of 85 records. A record is dropped,
and counted in ``RECORDS_DROPPED`` and ``IRQ_STATUS`` [0], when the FIFO is
full at the time the writer would take it, or when the lane's next epoch
ends before the writer took it. Records leave the FIFO in the order they
were stored, which is the order in which their NCO loads completed.

9.3 Output stream
-----------------

``meas_clk`` is ``core_clk`` divided by 8 with a duty cycle of one half.
It is low while ``rst_n`` is asserted. From the start of a memory test
until ``rst_n``, ``meas_clk`` and ``meas_valid`` are low, as while ``rst_n``
is asserted (section 10). The start edge forces both low at once, so a byte
in flight is lost and a ``meas_clk`` high phase is cut short, down to a
runt pulse where the start edge is the one that raises ``meas_clk``.

``meas_data`` and ``meas_valid`` change only at the falling edge of
``meas_clk`` and are taken by the receiver at the rising edge. One byte is
sent in each ``meas_clk`` cycle that ``meas_valid`` is high. A record's 48
bytes are sent back to back, and the stream is idle (``meas_valid`` low) only
when the FIFO is empty. A record that finds the writer and the FIFO empty
sends its first byte at the ``meas_clk`` rising edge 13 to 20 core cycles
after the start of the cycle of its NCO load stamp (word 1), by the phase of
``meas_clk``. The figures are from the simulation of section 3.

10 Memory BIST
==============

A rising edge of ``bist_en`` or a write of 1 to ``BIST_CTRL`` [0] starts a
March C- test of all six SRAMs, both ports of the two-port macros, at the
core clock: pass 0 runs through port A of all six macros, pass 1 through
port B of the two two-port macros, 2,560 cycles each. The test runs once
per ``rst_n``, and a second start is ignored. While it runs, and until the
next ``rst_n``, every other core unit is held in reset, ring commands are
answered with status 1 (except a read of ``BIST_RESULT`` from release 1.1,
see 10.1) and the output is idle. ``bist_done`` rises when the test ends,
and ``bist_fail`` is high from the first mismatch. Both hold until
``rst_n``. The test overwrites every SRAM. From release 1.1 the register
``BIST_RESULT`` also says which read port failed (10.1).

The test starts at the third rising edge of ``core_clk`` after the rising
edge of ``bist_en`` (the fourth where its synchronizer resolves late), or at
the fourth after the start of the cycle in which the ``BIST_CTRL`` write
executes (section 4.2), and ``bist_done`` rises at the 5,122nd edge after
the start. The edge at which ``bist_done`` rises is given in the following
table for each kind of start, counted in rising edges of ``core_clk``.

=================== ===================================================================
Start               Rise of ``bist_done``
=================== ===================================================================
``bist_en``         5,125th edge after the rising edge of ``bist_en`` (38.53 us at
                    133 MHz), or the 5,126th where the synchronizer behind the pin
                    resolves late, for an edge of ``bist_en`` close to a ``core_clk``
                    edge
``BIST_CTRL`` write 5,126th edge after the start of the cycle in which the write
                    executes. From the pins, the 5,142nd or 5,143rd edge after the
                    ``ring_clk`` edge that latches the frame of the write, by the phase
                    of the two clocks at 133 MHz and 10 MHz, or the 5,144th where the
                    request synchronizer resolves late
=================== ===================================================================

The counts are from the simulation of section 3, with 32 starts by
``bist_en`` at eight points of the ``core_clk`` period and 32 by
``BIST_CTRL``.

The edge of ``bist_en`` is taken behind its synchronizer, which ``rst_n``
clears, so a pin still high when ``rst_n`` is released starts the test
again. ``bist_en`` must therefore be low whenever ``rst_n`` is released.

10.1 Result register
--------------------

From release 1.1 ``BIST_RESULT`` (0x00E, read-only) gives the result of the
test for each of the eight read ports that it checks. Its bits are given in
the following table.

======= ========== =============================================================
Bit     Name       Meaning
======= ========== =============================================================
0       ``PORT0``  mismatch read on ``u_sched_bank0`` port A
1       ``PORT1``  mismatch read on ``u_sched_bank1`` port A
2       ``PORT2``  mismatch read on ``u_loop_state0`` port A
3       ``PORT3``  mismatch read on ``u_loop_state1`` port A
4       ``PORT4``  mismatch read on ``u_meas_bank0`` port A
5       ``PORT5``  mismatch read on ``u_meas_bank1`` port A
6       ``PORT6``  mismatch read on ``u_loop_state0`` port B
7       ``PORT7``  mismatch read on ``u_loop_state1`` port B
8       ``FAIL``   OR of bits 7:0, the value of ``bist_fail``
9       ``DONE``   the test has ended, the value of ``bist_done``
10      ``ACTIVE`` a test has started since ``rst_n``
31:11   none       0
======= ========== =============================================================

A port bit is set by the first mismatch read on its port and, as
``bist_fail``, is cleared only by ``rst_n``. A core that has run no test
since ``rst_n`` answers a read of ``BIST_RESULT`` with status 0 and the value
0. Once a test starts, the core is held in reset, and the ring port answers
reads of ``BIST_RESULT`` itself, with status 0, from its own copy of the
result. It does so from the third rising edge of ``ring_clk`` after the
``bist_en`` edge, or after the response of the ``BIST_CTRL`` write that
started the test, until ``rst_n``. Every other access in that time is
answered with status 1, as is a write to ``BIST_RESULT``.

While the test runs, ``BIST_RESULT`` reads 0x0000_0400 (``ACTIVE`` alone).
``DONE``, ``FAIL`` and the port bits appear together. A frame on the fourth
or a later rising edge of ``ring_clk`` after ``bist_done`` rises reads
``DONE``, and the port bits and ``FAIL`` are final in the first read that
shows ``DONE``. A fault found on the last read of the test therefore never
reads as a pass with ``DONE`` set. After ``ring_rst_n`` the ring's copy is
taken again within 3 ``ring_clk`` cycles of the release, before the first
frame can arrive. In test mode the register is not defined, as the rest of
the ring.

11 Interrupts
=============

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit
in ``IRQ_ENABLE``. It follows the core registers within 4 ``ring_clk``
cycles, since it is driven from the ring domain.

In revisions A1, B0, B1, B2 and C0 of the compact die, bit 5 of ``IRQ_STATUS`` is set
at the first ``core_clk`` edge at which ``bist_done`` is high. The BIST hold
keeps the register file in reset from the start of a test until ``rst_n``,
so bit 5 of both registers and the flop behind ``irq`` are reset by
``rst_n`` alone. An ``IRQ_ENABLE``
bit 5 written before the test starts therefore survives the test, ``irq``
rises within 4 ``ring_clk`` cycles of the end of the test and stays high
until ``rst_n``, and ``rst_n`` clears bit 5 of both registers. During the
hold both registers answer with status 1, as every register but
``BIST_RESULT`` does, so bit 5 of ``IRQ_STATUS`` is seen as ``irq`` and
never as a 1 in a read, and a write of 1 to it has no effect. A
``ring_rst_n`` pulse in the hold takes ``irq`` low while it is held, as in
section 4, and ``irq`` returns when the ring side is released. In revision
A0 and earlier, bit 5 of both registers reads 0 and ``IRQ_ENABLE`` keeps
only bits 4:0.

12 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
given in the following table.

=================================================================== ===================================================
Case                                                                Outcome
=================================================================== ===================================================
Ring write to a lane register while it runs                         stored; used at the lane's next start
Ring write to ``LOOP_CTRL`` or thresholds while dumps are in flight the engine uses the new value from the next dump it
                                                                    takes into stage 2; dumps already past it keep the
                                                                    old value
Schedule write while a swap is armed                                refused, status 2, bank unchanged
Swap at the frame boundary and a ring access to schedule memory     cannot meet, because accesses are refused while
                                                                    the swap is armed
Two dumps of one lane in the engine                                 the younger uses the older's new state (forwarding)
Eight lanes ending an epoch on one strobe                           granted in round-robin order over 8 cycles; each
                                                                    record is stored if the FIFO has room
Next epoch ends while the dump waits                                new epoch discarded, overrun counted (5.4)
Next epoch ends while the record waits                              old record dropped and counted (5.4)
Park written while a dump waits or a reload is in flight            the dump is served, the reload lands and the record
                                                                    is written; then the clock stops
Output read and record write on one FIFO cycle                      the read goes first; the write waits a cycle
FIFO full                                                           the record is dropped and counted
FIFO empty                                                          ``meas_valid`` low
BIST started while lanes run                                        every unit but BIST and the ring port in reset
                                                                    until ``rst_n``; SRAM contents lost
``BIST_RESULT`` read as the test ends                               ``DONE``, ``FAIL`` and the port bits appear in the
                                                                    same read; port bits are final once ``DONE`` reads 1
``DUMPS_ACCEPTED`` read in the cycle of a grant                     the read returns the count without that grant,
                                                                    which is counted from the next cycle
Counter clear written in the cycle of an event                      the clear wins and the event is lost
Write overtaken by ``rst_n`` or a memory test start                 status 0 and the write took effect, or status 1
                                                                    and nothing changed (revisions B2 and C0, 4.1)
=================================================================== ===================================================
