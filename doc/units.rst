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

3 Engine buses
==============

The arbiter registers the first mux level (per half of the lanes) in stage
0 and the second at the engine input in stage 1, together with the lane
index, the tag and bits 15:0 of the timebase at the grant. The engine sends
``reload_t`` from its stage 8 register, so the lanes load their NCO words
in stage 9, and sends ``completion_t`` in the same cycle as the load. The
writer stamps the load from the timebase in that cycle.
