.. ============================================================================
.. units.rst : unit boundaries and internal buses of brubru_core
.. ============================================================================

==========================
Brubru-PTR unit boundaries
==========================

The core ``brubru_core`` is built from the units below, connected by the
buses of ``brubru_pkg``. Every unit is clocked by ``core_clk`` unless
stated, and takes the synchronized core reset ``core_rst_n`` (asserted
asynchronously, released synchronously) from the reset wrapper.

1 Hierarchy
===========

The instances of ``brubru_core`` are listed in the following table.

====================== ======================== ===========================================
Instance               Module                   Work
====================== ======================== ===========================================
``u_core_reset``       ``reset_sync``           core reset synchronizer, test bypass
``u_smp_fifo``         ``smp_fifo``             sample capture and 8-entry async FIFO
``u_pulse_detector``   ``pulse_detector``       moving power sum and flag
``u_sample_broadcast`` ``sample_broadcast``     two register stages to every lane
``u_schedule``         ``schedule_sequencer``   slot windows from the active bank
``u_lane[n]``          ``lane``                 one per channel, own clock gate
``u_dump_arbiter``     ``dump_arbiter``         round-robin grant, two mux levels
``u_loop_engine``      ``loop_engine``          discriminators, normalizing multiplies,
                                                loop filters, state forwarding
``u_meas_fifo``        ``meas_fifo``            record assembly, FIFO control
``u_meas_output``      ``meas_output``          byte stream and ``meas_clk``
``u_ring_port``        ``ring_port``            ring shift register, ``ring_clk`` domain
``u_reg_file``         ``reg_file``             registers, counters, interrupt status
``u_timebase``         ``timebase``             cycle counter, ``tp_in`` capture
``u_mem_bist``         ``mem_bist``             March C- over the six SRAMs
``u_sched_bank0/1``    ``sram_1p_256x32``       schedule banks
``u_loop_state0/1``    ``sram_2p_256x32``       loop state, Wc in 0 and Wk in 1
``u_meas_bank0/1``     ``sram_1p_256x64``       measurement FIFO, word pairs
====================== ======================== ===========================================

Wrappers around kit cells are ``clock_gate`` (``sg13g2_slgcp_1``),
``clock_mux`` (test clock select), ``sync_cell`` (two-stage synchronizer) and
``reset_sync``. Every SRAM wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and
passes the BIST port of the macro to ``mem_bist``.
In the compact die of release 1.3 every SRAM wrapper also holds one
``sram_bypass`` for each port, which in test mode drives the port's read
data from a scan register that captures the XOR of the port's inputs
(``doc/spec.rst`` section 15.1).

2 Lane buses
============

Each lane exchanges the following signals with the rest of the core.

======================= ===== =======================================================
Signal                  Dir   Meaning
======================= ===== =======================================================
``sample``              in    ``sample_t`` from the broadcast, valid for one cycle
``config``              in    ``lane_config_t``, read at the start
``run``                 in    ``LANE_RUN`` bit
``epoch_len``           in    ``EPOCH_LEN``
``timebase``            in    current cycle count
``sample_count``        in    current sample stamp, bits 23:0
``dump_request``        out   dump registers wait for the engine
``dump``                out   ``dump_t``, stable while requested
``dump_grant``          in    one-cycle grant; the request drops next cycle
``record_request``      out   record fields wait for the writer
``record``              out   ``lane_record_t``, stable while requested
``record_taken``        in    one-cycle take; the request drops next cycle
``record_dropped``      out   one-cycle pulse, record overwritten untaken
``overrun``             out   one-cycle pulse, epoch discarded
``start``               out   one-cycle pulse at the start, clears state-valid
``reload``              in    ``reload_t`` broadcast; the lane acts on its own index
``active``              out   the lane's clock gate is open
======================= ===== =======================================================

A lane counts its grants against the reloads for its index (hold or not) and
keeps its clock gate open while any is outstanding, while it runs and while
a dump or record waits. Every dump carries a 3-bit tag that increments per
captured dump, so the writer can pair a record with its own completion.

2.1 Lane as built
-----------------

The port for ``config`` is named ``lane_config``, since ``config`` is a
keyword of SystemVerilog, and the parameter ``INDEX`` gives the lane number
that is compared with ``reload.lane``. Every lane register runs on the
lane's root clock gate, whose enable is ``active``. Three gates below it
clock the NCO phases, the code generator and the epoch count at a start or
a taken sample, the NCO words at a start or a reload, and the dump and
record registers at a capture, so none of these registers needs a hold
multiplexer. A sample is taken when ``sample.valid``, the lane's running
state and ``run`` are all high.

The lane has two stages, given in the following table. Cycle 0 is the cycle
in which the sample is on the ``sample`` bus, and each stage loads its
registers at the end of its cycle.

===== ====================================================================
Cycle Work
===== ====================================================================
0     slot window bit and blanking, carrier wipeoff, the three chips;
      NCO phases, code generator, half-chip position and epoch count
      advance
1     six accumulators and the unblanked count add the sample; at an
      epoch end the dump and record registers load, with ``timebase`` and
      ``sample_count`` of this cycle
2     ``dump_request`` and ``record_request`` are high
===== ====================================================================

Each stage keeps its own state, so a strobe 2 cycles after the last one is
taken without a stall. ``sample_count`` comes from ``sample_broadcast``. It
is 0 until the first sample after reset reaches the lanes and then holds
the number of the latest sample on the ``sample`` bus, so it still holds
the last sample's number in cycle 1 when strobes are 2 or more cycles
apart.

2.2 Cases decided in the lane
-----------------------------

The lane handles the cases in the following table as stated.

============================================ ==============================================
Case                                         Lane behaviour
============================================ ==============================================
start requested while a dump waits or a      the start waits until the dump is granted and
reload for the lane is outstanding           every outstanding reload has landed, because an
                                             older reload would overwrite the start words and
                                             set the state-valid bit that the start clears
``EPOCH_LEN`` written below the sample count the epoch ends at the next sample, since an
of the running epoch                         epoch ends when its count reaches or passes
                                             ``EPOCH_LEN`` (0 acts as 1)
grant of the waiting dump in the cycle the   the new epoch is captured, no overrun
next epoch ends
``record_taken`` in the cycle the next epoch the new record is captured, no drop
ends
overrun                                      ``record.overrun`` of the held record is set,
                                             so it can change while ``record_request`` is
                                             high; the writer reads it in the cycle of
                                             ``record_taken`` and takes a record no earlier
                                             than its dump's grant
half-chip start position 2046 or 2047        the position counts on as (h + 1) modulo 2046,
                                             to 1 or 2
G2 seed                                      seed bit k loads stage k + 1, so bit 9 loads
                                             stage 10, the output stage
prompt and late before the first and second  both start at the first early chip (the
tick                                         inverse of seed bit 9)
dump and record tag                          one 3-bit count serves both; it advances at each
                                             capture and is cleared by reset only
============================================ ==============================================

The generator is two Fibonacci registers. A 90/150 hybrid automaton with the
same polynomials gives the same sequence only from a state that is a linear
map of the Fibonacci seed (Cellular Automata Pseudorandom Sequence
Generation, sections 1.1 and 1.2), and loading the specified seed would take
that map in gates in every lane.

The lane asserts four interface rules: strobes at least 2 cycles apart, a
grant only while ``dump_request`` is high, a take only while
``record_request`` is high, and a reload for its index only while a grant
is outstanding.

3 Engine buses
==============

The arbiter registers the first mux level (per half of the lanes) in stage
0 and the second at the engine input in stage 1, together with the lane
index, the tag and bits 15:0 of the timebase at the grant. The engine sends
``reload_t`` from its stage 8 register, so the lanes load their NCO words
in stage 9, and sends ``completion_t`` in the same cycle as the load. The
writer stamps the load from the timebase in that cycle.

3.1 Engine pipeline
-------------------

A granted dump passes the stages in the following table. Stage n works in
the nth cycle after the grant cycle, which is stage 0, and loads its
registers at the end of that cycle.

===== ================ ==========================================================
Stage Unit             Work
===== ================ ==========================================================
0     ``dump_arbiter`` round-robin choice, grant register, first mux level per
                       half of the lanes
1     ``dump_arbiter`` second mux level, engine input register
2     ``loop_engine``  discriminators, leading one and mantissa of the unblanked
                       count, shift amounts, hold decision, ``LOOP_CTRL`` and
                       ``HOLD_THRESHOLD`` taken
3     ``loop_engine``  reciprocal table as radix-4 digits, discriminators
                       saturated to 18 bits and aligned
4     ``loop_engine``  nine partial products per discriminator reduced to a sum
                       and a carry row, loop-state read on port A
5     ``loop_engine``  carry out of product bits 16:0, loop state selected
6     ``loop_engine``  scaled discriminators (product bits 44:17), gain terms,
                       new integrators
7     ``loop_engine``  loop-state write on port B, state-valid bit, reload sums
                       of bits 13:0
8     ``loop_engine``  reload sums of bits 31:14, ``reload_t`` and
                       ``completion_t`` register
===== ================ ==========================================================

The shift by 7 + min(p, 10) is applied to the discriminator ahead of the
multiply. For p above 10, stage 3 shifts the discriminator right by p - 10
and saturates it. Otherwise it saturates the discriminator and shifts it
left by 10 - p. Either way S is bits 44:17 of the 45-bit product of this
28-bit aligned discriminator and R, so no shift follows the multiply. The
table holds R as nine radix-4 digits, so stage 4 starts with the partial
products.

Stages 2 and 6 keep the only carry chains that span a whole word. Stage 3
saturates the exact early-minus-late sum, so that sum is completed in stage
2. The new integrators must be complete in stage 6 for forwarding, so the
product sum, the gain shift and the integrator sum all stay in that stage.

The loop state is read in stage 4 because the read data of the two-port
macro arrives 5.25 ns after the clock at the slow corner, which leaves time
for one select before the stage 5 register and for no arithmetic. Dumps of
one lane are at least two cycles apart, because the grant is registered and
the lane drops its request only after it sees the grant. A dump two cycles
behind an older dump of its lane takes the older dump's new integrators
from the stage 6 register in its own stage 5. A dump three cycles behind
takes them in its stage 4 and skips its read, since that read would meet
the write of the same word, which the macro does not resolve. A dump four
or more cycles behind reads the written word. A hold neither writes nor
forwards state.

The state-valid bit of a lane is cleared by the lane's start pulse and set
by the write of its state. A lane starts only when none of its dumps is in
the engine, because it waits for its last reload, and the engine checks
this with an assertion. While the bit is clear, a dump that is not a hold
is seeded from its own NCO words and its completion is marked seeded. A
hold is never marked seeded. A hold sends ``reload_t`` with the hold bit set
and the dump's words, so that the lane counts it without changing a word.

3.2 Writer and FIFO
-------------------

A completion is held for its lane only while the lane shows the record with
the completion's tag, and it is released when that record is taken or
dropped. The writer takes the records whose completions are held in the
order in which the completions arrived, asserting ``record_taken`` in the
cycle of the take. The unblanked count and the accumulators of a record
come from the lane's dump bus, which the lane keeps until its next epoch
ends and therefore for as long as the record waits.

The staging register takes the whole record. Its three word pairs are
written in the next three cycles that carry no output read, and the next
record is taken in the cycle of the third write, so the writer takes one
record every three cycles unless reads hold it up. Pair k of the record in
slot s (0 to 84, used in turn) is written at address 3s + k of both banks,
which hold the words as in the following table.

====== ================== ==================
Pair   ``u_meas_bank0``   ``u_meas_bank1``
====== ================== ==================
0      word 0             word 1
1      word 2             word 3
2      word 4             word 5
====== ================== ==================

A record counts against the 85 slots from its take into the staging
register to the read of its last word. While all 85 are counted, each
record that the writer would take is taken from its lane and dropped, with
a one-cycle pulse on ``record_lost`` for ``RECORDS_DROPPED`` and
``IRQ_STATUS`` [0]. Such drops can follow one another in every cycle. The
lanes' own ``record_dropped`` pulses are counted separately. The output
reads one word at a time, even words from bank 0 and odd words from bank 1,
and a read takes its cycle from a pair write.

3.3 Output stream
-----------------

``meas_clk`` is bit 2 of a three-bit counter on the free-running core
clock, so it runs while the measurement path's root gate is closed. The
counter is cleared by the core reset, which holds ``meas_clk`` low.
``meas_data`` and ``meas_valid`` are registers loaded in the cycle in which
the counter reads 7, at whose end ``meas_clk`` falls. The next word is read
in the cycle after the last byte of a word is loaded, so the bytes of a
record, and of records that follow one another, leave without a gap.

3.4 Busy outputs and clock gates
--------------------------------

Each unit drives a ``busy`` output for the enable of its root clock gate,
as listed in the following table. The writer gates the held completion of
each lane and its staging register with their own clock gates, and the
output gates its word register, because the library has no flip-flop with
an enable. These gates take ``scan_en`` on ``test_enable``.

================ ==============================================================
Unit             ``busy`` is high while
================ ==============================================================
``dump_arbiter`` a lane requests, a grant is out or the engine input is valid
``loop_engine``  the engine input or a stage is valid, or a lane start pulse
                 is high
``meas_fifo``    a completion arrives or is held, the staging register is
                 full or a record is counted in the FIFO
``meas_output``  a word is available, requested, loading or being sent, or
                 ``meas_valid`` is high
================ ==============================================================

4 Control units as built
========================

4.1 Clocks and resets in the core
---------------------------------

The lanes are instances ``gen_lane[n].u_lane`` of a generate loop. Every
SRAM wrapper is clocked by the ungated ``core_clk``, so the BIST reaches
the macros while the root gates of the engine and the measurement path are
closed. The core builds the clocks and resets in the following table.

=================== ================================ ====================================================
Net                 Source                           Use
=================== ================================ ====================================================
``sample_clk``      ``u_smp_clock_mux``              ``smp_clk``, or ``core_clk`` in test mode
``register_clk``    ``u_ring_clock_mux``             ``ring_clk``, or ``core_clk`` in test mode
``core_rst_n``      ``u_core_reset``                 ``mem_bist``, and the unit reset below
``unit_rst_n``      ``core_rst_n`` and the BIST hold every core unit but ``mem_bist`` and the ring port
``sample_rst_n``    ``u_smp_reset``                  sample side of ``smp_fifo``
``register_rst_n``  ``u_ring_reset``                 ``ring_port``, and the ring state seen by ``reg_file``
=================== ================================ ====================================================

In test mode each reset wrapper passes its pin through a mux cell, and the
BIST hold is masked, because its flop is on a chain.

4.2 Ring command crossing
-------------------------

The ring port and the register file exchange the signals in the following
table. Apart from ``core_ready``, none of them has an asynchronous reset, so
that no reset of one domain changes a register that the other domain
samples. The command words and the response, which the other end takes
without a synchronizer, load only while their own domain runs: the command
words at a frame accepted outside a ring reset, and the response in
the execute and respond cycles of an access, whose clock gates stay shut in
a core reset or BIST hold. Releases 1.0 and 1.1 and revisions A0, A1 and B0
do not follow this: their response gates open in reset and their ring
accepts a frame in reset (``doc/spec.rst`` 19.1).

====================== ======== =========================================================
Signal                 From     Meaning
====================== ======== =========================================================
``command_request``    ring     toggles one ring cycle after the command words load
``command_write``,     ring     held from the accepted frame until the next one
``command_addr``,
``command_data``
``command_ack``        core     toggles one cycle after the response loads
``response_status``,   core     held from the access until the next one
``response_data``
``core_ready``         core     the register file is out of reset (core reset or BIST
                                hold)
``irq_level``          core     registered OR of the enabled interrupt status bits
``bist_hold``          core     the BIST holds the core in reset (release 1.1 on)
``bist_done``          core     the BIST has ended (release 1.1 on)
``bist_fail``,         core     final once ``bist_done`` is high, held until ``rst_n``
``bist_port_fail``              (release 1.1 on)
====================== ======== =========================================================

Each end synchronizes the other's state with a two-stage synchronizer that
no reset clears. The end whose partner is in reset brings the handshake to
idle, so that request and acknowledge are equal when both run again:

* While the core is not ready, the ring sets the request to the
  acknowledge from the first edge that sees it, and answers frames with
  status 1 at the frame edge.
* While the ring is in reset, an idle core sets the acknowledge to the
  request and starts no command. A command that has started completes.
* From its second edge in reset, the ring clears its request. The core has
  seen the ring reset by then, so it follows the change without acting.
* For 3 cycles after its reset ends, the core starts no command, so that
  a request withdrawn by the ring has passed the synchronizer.

The ring keeps the value that will answer the command apart from the
request, since the request can be withdrawn while the command is in
flight. When the core stops being ready during a command, the ring waits
one more edge for the acknowledge before it answers status 1, because the
acknowledge of a write that starts the BIST can arrive one edge after the
core is seen in reset. The segment holds for exactly 8 edges after a frame
edge, whether the response came sooner or not, and a command with no
answer by the eighth edge is answered with status 1.

From release 1.1 the ring also keeps a copy of the BIST result, because
the hold keeps the register file in reset from the start of a test until
``rst_n``. ``bist_hold`` and ``bist_done`` pass their own two-stage
synchronizers, which the ring reset clears. While the synchronized done is
high, the ring copies ``bist_fail`` and the eight port flags as one word,
and a register beside it follows the synchronized done, so the done bit
and the copy change on the same edge. While the synchronized hold is high
and the core is not seen ready, a read of ``BIST_RESULT`` is answered at
the frame edge from that copy with status 0, as a refusal is. The register
file decodes ``BIST_RESULT`` and returns 0, since a running core has seen
no test since ``rst_n``.

4.3 Register file
-----------------

A command passes the cycles in the following table, counted from the cycle
in which the synchronized request starts it.

===== =========== ================================================================
Cycle State       Work
===== =========== ================================================================
0     IDLE        command words taken from the ring
1     EXECUTE     schedule read issued, ``SNAPSHOT_TIME`` loaded, status decided
2     WAIT        counter events of cycle 1 applied
3     RESPOND     read data loaded, from the registers or the inactive bank
4     COMMIT      acknowledge toggles; register written, counter or interrupt
                  cleared, swap armed, schedule write issued after status 0,
                  BIST start pulse
===== =========== ================================================================

The table is that of revisions B2 and C0. B1 and every earlier die write,
clear, arm and issue a schedule write in cycle 1, so a reset between
cycles 1 and 4 leaves a write done under a status 1 answer
(``doc/spec.rst`` 20.1).

Counter events and clears are registered and applied one cycle later, so
a read in cycle 3 holds exactly the events up to cycle 1, the cycle whose
timebase ``SNAPSHOT_TIME`` takes, and a clear discards the events of its
own cycle. Each counter steps in two 16-bit halves, with the carry taken
from the low nibble because an increment is at most ``CHANNELS`` + 1.
Every register group has its own clock gate opened by its write or event,
so no register holds through a multiplexer.

4.4 Schedule sequencer
----------------------

The word of the next slot waits in the output latch of one bank, and a
slot change loads it into ``window`` and reads the word after it, so
1-sample slots run with strobes 2 cycles apart. No other read reaches that
bank before the word is taken: the host reaches only the inactive bank and
is refused while a swap is armed. A frame start (enable rising, or a
``tp_in`` edge with align set) reads words 0 and 1 in two cycles, and
applies to the first strobe 2 or more cycles after the start. While a swap
is armed, the word of slot 0 is fetched from the bank that becomes active,
and the swap happens at the slot change that takes it. An arming that comes
after that fetch fetches again from the new bank, and if the frame boundary
comes before that read, the swap waits one frame.

4.5 Memory BIST and timebase
----------------------------

The BIST runs March C- on all six macros in parallel through port A, 2,560
cycles, then through port B of the two-port macros, 2,560 cycles more, with
all six sharing one address, one write bit and one background. Each read
port has a mismatch flop next to its compare, and ``bist_fail`` collects
them a cycle later. From release 1.1 a sticky fail flag beside each
mismatch flop, on the same gated test clock, collects that port alone. The
last read of pass 1 sets its flag on the edge that raises ``bist_done``,
never later. A start while the hold is set is ignored until
``rst_n``. The timebase delivers the counter register itself, so the value
that the lanes, arbiter and writer see is the count of the current cycle.
