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
testbench's ``+test=`` names. R19 to R25 come from the review of the
release 1.1 change, the BIST result as an ECO on the release 1.0 layout.
R26 to R28 come from the plan of release 1.2, the compact die, R29 to R35
from the plan of release 1.3, its stuck-at patterns, and R36 to R43 from
the plan of release 1.4, the spare-cell base layers (revision A0) and the
first metal-only change (revision A1), cases M1 to M5 among them. R44 to R49
come from the plan of release 1.5, revision B0 of the compact die on new
base layers in a smaller die, cases N1 to N5 among them. R50 to R54 come
from the plan of release 1.6, revision C0's power, cases P1 to P4 among
them, and R55 and R56 from the review of release 1.7, the register ring's
crossings held through a reset of either domain (revision B1 and C0), cases
X1 and X2. R57 comes from the change of release 1.8, every write taking
effect with its answer (revisions B2 and C0), case W1. A cover marked open
has no recorded run yet.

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
R19  Production test cannot tell which macro or port failed   medium   Release 1.1, an ECO on the release 1.0 layout: eight   ``bist`` reads ``BIST_RESULT`` during and
     the BIST, since release 1.0 gives only ``bist_fail``,             sticky port flags beside the compare flops, read in    after the test and after ``rst_n``;
     so a failing die can be neither binned nor located                ``BIST_RESULT`` (0x00E)                                ``bist_stuck`` faults each of the eight
                                                                                                                              ports once and expects that flag alone;
                                                                                                                              ``bist-sim`` on the ECO's routed netlist
R20  During the BIST the register file and the core end of    high     The ring port answers ``BIST_RESULT`` itself while it  ``bist`` (status 0 for ``BIST_RESULT``,
     the ring crossing are held in reset and the ring                  sees the synchronized hold and not the core, from a    status 1 for every other access during
     refuses every frame, so the core cannot answer a read             ring-domain copy; the crossing is listed               the test); crossings check of the ECO
     of the result                                                                                                            sign-off
R21  A fault on the last read of pass 1 sets its flag on the  high     Done alone is synchronized; the flags are copied as    ``bist_stuck`` with the fault on the last
     edge that raises done, so flags synchronized one by one           one word while the synchronized done is high, and the  read and the read framed 2 to 5
     could read done with the flag still clear and a failing           done bit rises with the copy; the interface states     ``ring_clk`` cycles after ``bist_done``;
     die would bin as good                                             that the flags are final in the first read with done   crossings check (qualified scheme)
R22  The sign-off configuration fixes the design file, the    medium   Corners, macros, modes, ports, scan ports, crossings   ECO sign-off and release 1.0 sign-off,
     netlist, DEF, GDS, stuck-bit bench and power, and                 and decks move to ``brubru_common.toml``, which both   each SIGNOFF PASS; ``bist-sim`` reads the
     included files cannot override one another, so an ECO             configurations include; each keeps its design file,    stuck-bit cases of the configuration that
     cannot reuse it                                                   paths, stuck-bit bench and power settings              it serves
R23  The layout tool's database cannot be read by the         low      The ``[frozen]`` start is release 1.0's final DEF,     frozen check of the ECO sign-off
     sign-off's tools                                                  and the ECO gives its own final DEF
R24  Release 1.0's fillers leave the new cells no free site,  medium   Every filler is removed before the patch and placed    frozen check of the ECO sign-off (no
     and removed start cells fail the frozen placement                 again after routing; the frozen table lists only the   start cell moved; removed cells equal to
                                                                       swept cone cells by name, and the new flops and clock  the listed sweep); ``make eco`` stops
                                                                       leaves                                                 when a run sweeps other cells
R25  ``make signoff`` ignored the sign-off command's status,  medium   The target runs both sign-offs and every script, then  ``make signoff`` on a deliberately bad
     so a failed sign-off returned 0 when the scripts passed           fails unless both verdicts are SIGNOFF PASS and every  build ends non-zero
                                                                       script passed
R26  The tag is cost-sensitive, and the 2,348 um die that     medium   Release 1.2: release 1.1's function synthesized and    sign-off of ``signoff/brubru_compact.toml``
     the 52% starting utilization fixed is 18% larger                  laid out again in a 2,125 um die at 70% utilization    with the goal ``die_area_um2`` at most
     than the smallest outline that the pad ring allows                (``doc/spec.rst`` 8.5), its own flow variant and       4,515,625; ``make signoff`` on all three
     at a routable density                                             build folder; the loop-state pair as a facing stack,   dies; base and ECO final DEFs equal to
                                                                       chosen from three trials at global route               R12's (run R13)
R27  With release 1.0's 40 um keep-outs the macros and their  high     Keep-outs of 20 um toward the logic, 40 um soft gaps   floorplan check against the compact
     halos block about 0.70 mm2 of the 1.956 mm2 core, so              where macros meet at a corner; the cells then fill     die's target (``check-place``: no cell
     the cells would fill 71% to 73% of the rest, above                65.2% of the free core, and the placement density is   within 20 um of a macro); trial d of R13
     the placement density of 0.60                                     0.72                                                   (40 um keep-outs: 71.0% fill); final
                                                                                                                              global route without overflow (R13)
R28  The floorplan check holds utilization to 52% within a    medium   Each die has a floorplan target that the check reads   ``ci-place`` and ``check-place`` on both
     point and the release 1.0 plan, so it would fail the              (``flow/floorplan_target.tcl``,                        dies in ``make ci``;
     compact die or be edited until it passes it                       ``flow/compact/floorplan_target.tcl``): utilization,   ``check-floorplan-wrong-target`` fails
                                                                       keep-out, spacing, macro plan, facing channels,        each die held to the other's target
                                                                       layers and chains
R29  Release 1.2 has scan chains but no capture patterns: a   high     Stuck-at patterns made from the compact die's routed   ``dft-atpg`` in ``make signoff`` (run
     defect in the logic goes unscreened and no fault                  netlist (``dft/``), in STIL, with coverage by class    R14); ``dft-ci`` and ``dft-checks-ci`` in
     coverage can be given at hand-off                                 and by unit; ``make signoff`` fails below 95% test     ``make ci``
                                                                       coverage
R30  The generator is two-valued, has no black box and lists  high     The project owns the fault list (every pin of every    ``coverage.rpt`` of ``dft-atpg``;
     faults on its own primitive nodes, so its own counts              logic cell, collapsed by equivalence) and classes      ``dft-parallel`` checks every pattern's
     would misstate coverage (case T1)                                 every fault by its own three-valued fault simulation   responses on the netlist (R14)
                                                                       with SRAM outputs unknown; the generator only proposes
                                                                       patterns
R31  Patterns or expected values could disagree with the      high     Chain test and first patterns through the pins; every  ``dft-serial``, ``dft-parallel``,
     netlist, and a fault counted as detected might not fail           pattern by parallel load; 1,000 sampled detected       ``dft-inject``, ``dft-bad-patterns`` (R14)
     on silicon (case T2)                                              faults forced at their pins must fail their named
                                                                       pattern; two broken pattern files must fail
R32  The generator clones the whole network for every SAT     medium   Measured on the whole netlist first (11.9 GB after 29  generator table of R14
     target and keeps a fault-by-pattern table; on the whole           min, stopped unfinished at 40 min), then run on 16
     netlist it may need tens of GB (case T3)                          cone partitions as single-threaded processes
R33  SRAM outputs unknown in capture and logic that only      high     Compact-only patch: a bypass register per SRAM port    coverage before and after the patch (R14);
     feeds the SRAMs leave 6.0% of the faults blocked, which           drives the read data in test mode and captures the XOR compact sign-off and scripts at every
     with the held resets caps test coverage at 92.6% (case            of the port's inputs; the compact die is implemented   release 1.2 target (R14)
     T4)                                                               and signed off again
R34  The kit's extra DRC rules were never run, and 765        medium   One run with the extra rules on the compact die's GDS, ``drc-extra``, ``drc-reference`` (R14)
     markers where a bond pad meets its I/O cell were never            outside ``make signoff``; each marker class assigned
     classified (case T5)                                              to the design, a kit cell or a kit pair and shown on a
                                                                       reference layout
R35  ``BRUBRU_FILL`` was in the stamp of every compact stage, low      Only the stream stages hash ``BRUBRU_FILL``            with ``BRUBRU_FILL=standard`` every stage
     so a change of the fill profile reran the compact die                                                                    to ``final`` reports its inputs unchanged
     from synthesis                                                                                                           (R14)
R36  The compact die has no spare cells, so any fix after     high     Revision A0: 49 spare groups of 25 kit cells on a 7 by A0 sign-off, ``spare-distance``, ``spare-
     tapeout needs new base layers                                     7 grid (1.87% of the cell area), every site within 160 list`` (R15); A1 sign-off with its
                                                                       um of a group, a ``REVISION`` register from tie pairs; ``frozen`` table (R15)
                                                                       revision A1 made in metal only on them
R37  The memory-test-done interrupt can never be seen: the    high     Bit 5 of both registers and the register file's        ``irq-bench`` on A1's RTL, ``irq-bench-
     BIST hold keeps the register file, its enable and the             ``irq`` flop take the core reset alone; ``irq`` stays  netlist`` on A1's routed netlist (R15)
     ``irq`` flop in reset until ``rst_n`` (case M1)                   high from the end of the test until ``rst_n``
R38  ``REVISION`` and bit 5 fail the locked testbench (bad-   high     A0's and A1's patches edit copies of the model and     sign-off ``bench``, ``gatesim`` and
     address list, ``IRQ_ENABLE`` read-back mask) (case M2)            testbench; the locked originals are unchanged          ``mutants`` of A0 and A1 (R15)
R39  A spare flop with its clock tied is a clock domain of    high     Spare flops take the gated clock of a root gate closed A0 sign-off ``constrained`` and timing,
     its own, breaks the chains and fails the constraint               in the idle run, data low, on the chains like any flop ``scan-sim`` with every flop, ``power-
     check; on a running leaf it costs idle power (case M3)                                                                   ratio`` on A0 (R15)
R40  The nearest clock leaf to a spare is often behind a gate medium   A new flop takes the leaf of the register that it      A1 sign-off timing at both corners,
     closed at the end of a test, and one more sink can break          extends (``IRQ_STATUS``, ``IRQ_ENABLE``); the leaf's   ``clock-report`` on A1, the leaf lines of
     the leaf's slew or its sinks' hold (case M4)                      slew and its sinks' hold are checked before routing    the change's log (R15)
R41  A project layer comparison would repeat the sign-off's   medium   A1's configuration has a ``[frozen]`` table from A0's  A1 sign-off ``frozen`` and its goals (R15)
     ``frozen`` check and skip layers that the kit's map               final DEF with base layers kept and zero cells added,
     lacks (case M5)                                                   removed, moved or resized; no project comparison
R42  Release 1.3's bypass added 0.355 mW of idle power (14.4% medium   The power report by instance puts it in the ungated    ``power-ratio`` on A0 and A1 (R15)
     of tracking against a 15% limit) before any spare                 clock tree; each bypass gate takes the gated clock of
     leakage                                                           its port's unit in A0
R43  With two revisions, a pattern set could be applied to    medium   Every pattern set and STIL file names the SHA-256 of   ``dft-checks``, ``dft-checks-a1``, ``dft-
     the other revision's netlist                                      its netlist and the revision; every check compares     bad-patterns`` (R15)
                                                                       them
R44  The tag is cost-sensitive, and the 2,155 um die of A0    medium   Release 1.5, revision B0: A1's function with 350       B0 sign-off (signoff/brubru_b0.toml) with
     and A1 spends area that the function does not need. A0's          registers fewer (a proved RTL patch), one tie for each the goal die_area_um2 at most 4,411,800:
     area table (R16) puts 60% of the cells in scan flops,             cluster of at most 8 loads within 50 um, A0's spare    PASS at --release in a clean checkout
     already the kit's smallest scan master, 1.36% in ties             grid with a 150 um reach, the outline counted with     (R17); tie-clusters, b0-scripts; cell
     and 3.83% in the clock tree                                       them at 75% in a 2,098 um die (4,401,604 um2, 5.22%    area 5.32% below A0 after the clock tree's
                                                                       below A0; doc/spec.rst 17). REVISION 0xB0, its own     slew aim (R17; 3.99% in R16); make
                                                                       flow files (flow/b0/), build folder and sign-off       signoff on all five dies (R17, section 6
                                                                       configuration                                          of runs/r17_release.rst)
R45  With A1's copy and the base letter alone changed, B0     high     B0's patch sets the base letter to B, the metal number B0 sign-off bench and gatesim (PASS, R16);
     reads 0xB1, which the model copy and the interrupt bench          to 0 and the model copy's revision value to 0xB0. The  the interrupt bench on B0's RTL
     do not expect, so the testbench fails (case N1)                   RTL proof holds the whole REVISION value equal, and    (b0-benches in b0-ci) and routed netlist
                                                                       the interrupt bench runs with B0's revision            (b0-irq-netlist in b0-scripts): both pass,
                                                                                                                              REVISION reads 0xB0 (R16)
R46  Removing constant registers by a synthesis setting       high     The register policy stays. A register goes only in     B0 sign-off rtl and equiv (PASS, R16);
     breaks the register policy, and the sign-off's rtl check          B0's RTL patch (flow/b0/area_b0.patch), as a listed    make b0-area-proof: A1's RTL equal to A1's
     fails (case N2)                                                   area change with its line of the area report, checked  with the area change, from reset,
                                                                       by a proof of B0's RTL against A1's; synthesis without registers free (EQUIVALENT, in make ci);
                                                                       the policy found 49 constant registers, none taken     its bad input fails
R47  B0's changes to shared scripts and settings would move   high     Every B0 setting is B0's own (flow/b0/) or an          A0 rebuilt with the switches in the work
     the final layouts of releases 1.0 and 1.1 and of                  environment switch of the compact scripts that is off  build: final DEF 72f45b7e as released
     revisions A0 and A1 (case N3)                                     unless B0's make file sets it. make signoff compares   (R16); the DEF comparison in make signoff
                                                                       the four earlier final DEFs with release 1.4's         (part released-defs, R16 section 7)
                                                                       checksums (signoff/released_defs.sha256) and fails on
                                                                       a difference
R48  The area targets of the causes did not add up to the die medium   Outline trials are compared at global route            the outline trials in runs/r16_b0.rst (a
     target (case N4)                                                  (b0-trial), the smallest that passes is routed, and    2,095 um trial stops in the pad row; 2,098
                                                                       the outline is frozen only when B0's sign-off slack    um routed); B0 sign-off slack and routing
                                                                       and routing are clean                                  clean and the goal die_area_um2 met (R16)
R49  The cell-area saving compared figures counted by         medium   A0 and B0 are counted on their final DEFs by one rule  b0-area in b0-scripts:
     different rules (case N5)                                         (checks/area_report.py, equal to the sign-off's        runs/r16_area_a0.rst and
                                                                       cell_area_um2), and B0's floorplan estimate is never   runs/r17_area_b0.rst, both equal to their
                                                                       below its placed count                                 sign-off's figure; B0's count at the
                                                                                                                              floorplan 936,727 um2 against 919,924 um2
                                                                                                                              placed (R17)
R50  The tag spends most of its life parked, draining its     medium   Release 1.6, revision C0: B0's function with its clock C0 sign-off (signoff/brubru_c0.toml):
     battery at B0's idle cell power (2.355 mW) and at its             gating reworked at the causes of B0's power report (an SIGNOFF PASS at the standard bars (R18,
     tracking power (18.089 mW) the rest                               accumulator gate in each lane, root gates behind       R19); power-ratio on B0 and C0 from one
                                                                       parents, gated registers that loaded in every cycle),  commit: tracking 11.596 mW (-35.9%), idle
                                                                       in B0's die, REVISION 0xC0 (doc/spec.rst 18)           2.089 mW (-11.3%), ratio 18.0% against
                                                                                                                              15%, a listed miss (signoff/pending); at
                                                                                                                              the release bars the design bench catches
                                                                                                                              25 of 30 mutants (bar 26), as mutant 26 is
                                                                                                                              left undecided by the sign-off and proved
                                                                                                                              equivalent by make c0-mutant26-proof, a
                                                                                                                              listed tool row
R51  The accumulator gate on the strobe drops every sample    high     The gate is enabled by the stage-1 flag, the clear and make c0-power-proof in make ci and make
     but the last, and without the reset term the proof                the unit reset (``integrated | clear | ~rst_n``)       signoff: C0's RTL equal to B0's from
     cannot relate the two sums (case P1)                                                                                     reset, by parts, with the clock gates as
                                                                                                                              load enables (R19); its bad input, the
                                                                                                                              gate on the strobe, fails; the top-level
                                                                                                                              testbench on C0's RTL (bench) and routed
                                                                                                                              netlist (gatesim)
R52  An edge count against a gate's own enable cannot fail    high     Each new gated clock and the engine's are counted      make c0-edges and c0-edges-bad-input in
     (case P2)                                                         against numbers from the reference model and the pins  make ci: fail on each new enable tied
                                                                       (tests/clock_edges.sv), never the enable nets          high, on B0's arbiter survivor, on the
                                                                                                                              track gate without its FIFO or output term
                                                                                                                              and on the seen gate without its drop
                                                                                                                              terms (R19); the arbiter and engine terms
                                                                                                                              have no failing copy (spec 18.4)
R53  The power targets did not hold together with the idle    high     Each change is sized from B0's power report by unit    power-trace-idle and -track on B0 and
     ratio (case P3)                                                   and class; three different idle attempts were traced;  C0 (runs/r18_release.rst section 2); the
                                                                       no power is bought back; the ratio's miss stands in    ratio 18.0% listed open after attempts
                                                                       signoff/pending and B0 stays the part that ships       T18b, T18c and T18d (R18)
R54  SRAM clock and enable changes fail the proof and save    medium   SRAM clocks and enables stay as B0's at every macro    SRAM pins as B0's in C0's RTL; make
     almost nothing (case P4)                                          pin in every cycle                                     c0-power-proof compares the macro pins in
                                                                                                                              every tick and passes (R19); bist-sim on
                                                                                                                              C0's routed netlist passes (R18, R19)
R55  A core reset or BIST start after the acknowledge reloads high     The response gates open in the execute and respond     make reset-overtake and reset-overtake-c0
     the unreset response from reset values, so a committed            cycles only (flow/b1/crossing_hold.patch), in B1 by    in make ci, and on B1's and C0's routed
     read answers status 0 and data 0, and a refused schedule          metal on B0's spares and in C0's RTL; releases 1.0 to  netlists in make signoff; the bench fails
     write status 0 (case X1)                                          B0 keep the fault, stated in interface.rst 4.3         on B0's RTL (reset-overtake-bad-input) and
                                                                                                                              on a copy that lets the refused write land
                                                                                                                              (R20)
R56  A frame sent during a ring reset is accepted and loads   low      The command words load only outside a ring reset, in   case 4 of tests/reset_overtake_tb.sv
     the command words that the core samples (case X2)                 the same patch and the same metal change; every        watches the held words in the ring reset
                                                                       register that the other domain samples without a       on the RTL and fails on B0's; the sign-
                                                                       synchronizer was checked (doc/spec.rst 19.2)           off's equiv proves B1's routed netlist
                                                                                                                              equal to its RTL (R20)
R57  A write that rst_n or a memory test start overtakes     high     Every write takes effect in the commit cycle, with the make write-overtake and write-overtake-c0
     between its execute and commit cycles is answered                 acknowledge, and a schedule write only after status 0  in make ci, and on B2's and C0's routed
     status 1 though it took effect, which a schedule word             (flow/b2/commit_write.patch), in B2 by metal on B1's   netlists in make signoff; the bench fails
     keeps over rst_n and IRQ_ENABLE bit 5 over the test               spares and in C0's RTL; releases 1.0 to B1 keep the    on B1's RTL (write-overtake-bad-input)
     (case W1)                                                         fault, stated in interface.rst 4.3                     (R21)
==== ======================================================== ======== ====================================================== ==========================================
