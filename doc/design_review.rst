.. ============================================================================
.. design_review.rst : review findings and their cover
.. ============================================================================

========================
Brubru-PTR design review
========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding that held is listed below with its failing case,
its severity, the fix and the test or run that covers it. Runs are the
testbench's ``+test=`` names.

==== ======================================================== ======== ====================================================== ==========================================
No.  Failing case                                             Severity Fix or reason                                          Covered by
==== ======================================================== ======== ====================================================== ==========================================
R1   A one-code-period epoch offers 1.2 dumps per 1,000       high     Epoch length is a per-lane register in samples from    ``workload`` (fails without a reload in
     cycles, and a 2-sample epoch with fine blanking holds             1, the hold threshold a register down to 1; the virus  its window; prints
     every loop, so the virus draws too little power                   runs five lanes at epoch 1, one at 16 so the output    ``loop_dumps_per_kcycle``)
                                                                       streams, and threshold 1, and counts overruns
R2   Latency and dump rate cannot be seen at the pins         high     Records carry timebase stamps at the epoch end, the    ``workload``, ``track``; a fault patch
                                                                       grant and the NCO load; counters are readable          with a late load stamp fails the bench
R3   Loop state starts random, so a started lane              high     Per-lane state-valid bit, cleared by reset and start;  ``track`` (first reload after a start);
     integrates from garbage                                           filters seeded from the dump's NCO words while clear   gate-level runs from random starts
R4   One multiplier gives 500 dumps per 1,000 cycles          medium   Two 18 x 18 multipliers side by side                   ``workload``; cell count of the first
                                                                                                                              synthesis
R5   Strobe gaps of 2 and 5 cycles occur in silicon; NCOs     medium   NCO words load when the reload arrives; every lane     ``jitter``
     that load only on a strobe stretch the latency to 12              stage accepts strobes 2 cycles apart
R6   A one-sided reset makes the other side run a ring        high     Both ends cleared by either reset, each through its    ``reset_ring``, ``reset_core``
     command that nobody sent                                          own synchronizer; no end acts while the other is in
                                                                       reset
R7   Parking with a dump waiting or a reload in flight        high     The lane's gate stays open while it runs, while a      ``park``, ``idle``
     repeats the dump forever or loses the reload                      dump or record waits and while a reload is
                                                                       outstanding
R8   Scan shift resets the chains through the reset           medium   In test mode each synchronized reset comes straight    scan shift simulation of the routed
     synchronizers                                                     from its pin through a mux behind the wrapper          netlist
R9   BIST started during operation corrupts every memory      medium   While BIST runs every unit but BIST and the ring port  ``bist``, and ``bist_stuck`` with one
     user                                                              is held in reset until ``rst_n``; ring answers         stuck read bit in each macro (testbench
                                                                       status 1                                               built with ``BRUBRU_FAULTS``). The
                                                                                                                              ``bist-sim`` check runs ``bist`` and the
                                                                                                                              six stuck cases on the routed netlist
R10  Latency counted from the epoch end reaches 17 cycles     high     Latency counted from the grant (9 cycles, limit 11);   ``workload`` (``reload_latency_cycles``,
                                                                       the wait for the grant is bounded and printed          ``dump_wait_cycles``)
R11  A 2.2 mm die leaves no room for the south macro row      medium   Die follows from the core plus 640 um and the ring;    floorplan check in CI; placed layout
                                                                       macros flush with the core edge, 40 um to the logic    picture
R12  The cell ceiling is twice the planned size               none     Not changed: the ceiling allows for synthesis          cell count of the first synthesis
                                                                       settings; the design is sized by ``CHANNELS``
R13  Skew and insertion delay are not sign-off goals          none     Not changed: the project's clock report measures both  clock report on the routed layout
                                                                       from the ``core_clk`` pad at each corner
R14  Records lack the position in the code, so two lanes at   high     An 11-bit half-chip counter per lane, set with the     ``track`` (half-chip field against the
     half-chips 100.25 and 101.25 give equal records                   seed and carried in every record                       model)
R15  Lanes that dump together overflow a writer that needs    high     Each lane holds its record until the writer takes it,  ``track``, ``errors``
     three SRAM cycles per record                                      with per-lane completion registers paired by a dump
                                                                       tag; drops only when the FIFO is full or the lane's
                                                                       next epoch ends first, and counted
R16  A one-sided asynchronous reset changes handshake         high     Each domain synchronizes the other's reset for         ``reset_ring``, ``reset_smp``
     signals while the running domain samples them                     assertion and release and clears its end
                                                                       synchronously
R17  Scan capture is timed in no mode                         medium   A ``capture`` mode with ``scan_clk`` on every domain   sign-off timing in mode ``capture``
R18  Schedule writes after an armed swap mix two schedules    medium   Schedule accesses are refused with status 2 while a    ``ring``
                                                                       swap is armed; the pending bit is readable
==== ======================================================== ======== ====================================================== ==========================================
