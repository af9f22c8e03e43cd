.. ============================================================================
.. r20_release.rst : release 1.7, the ring crossings held through a reset
.. ============================================================================

=====================================================================
R20 Release 1.7: revision B1 in metal, C0 again
=====================================================================

1 Runs
======

Release 1.7 mends a fault of the register ring that every die up to B0
has: a command that ``rst_n`` or a memory test start overtakes after the
core has executed it is answered from reset values. The mend is made in
metal on B0's routed layout as revision B1, which ships, and in C0's RTL,
which is laid out again. The runs of the release are given in the
following table.

========== ============================================================== ==========================================
Run        What                                                           Where
========== ============================================================== ==========================================
R20b       the ring reset bench on B0's RTL, before the change            section 2
R20w       work builds and sign-offs of B1 and C0 on the way to the       sections 3 and 4
           change's final form
R20d       B1's and C0's sign-offs with ``--record`` on their final        section 4
           layouts
R20f       the interface figures on B1's RTL                              section 5
R20        ``make signoff`` from a clean checkout                         section 6, ``runs/r20_signoff.txt``
========== ============================================================== ==========================================

2 The fault
===========

``tests/reset_overtake_tb.sv`` reads ``CARRIER_FREQ`` of lane 0, written
0x31FC5451 beforehand, and asserts ``rst_n`` for 400 ns, or raises
``bist_en``, at a delay d after the frame edge, from 0 to 500 ns in steps
of 25 ns, with ``ring_clk`` at 10 MHz and ``core_clk`` at 133 MHz. A third
case writes schedule word 8 while a swap is armed, which must be refused
with status 2, and reads the word back after the reset. On B0's RTL (run
R20b):

=============================== ===================== ================================
Case                            Wrong answers at d    Answer
=============================== ===================== ================================
read, ``rst_n``                 150 to 375 ns         status 0, data 0x00000000
read, ``bist_en`` rise          150 to 350 ns         status 0, data 0x00000000
refused write, ``rst_n``        150 to 375 ns         status 0; the word reads its old
                                                      value after the reset
=============================== ===================== ================================

Below 150 ns the core had not executed the command and every answer was
status 1; from 400 ns on the response had reached the segment. The cause is
the enables ``(state == EXECUTE) | ~rst_n`` and ``(state == RESPOND) |
~rst_n`` of the register file's result and response gates, which reload the
unreset response registers from reset values in every cycle of a reset
(``doc/spec.rst`` 19.1).

Every register that one domain samples from another without a
synchronizer was then checked for the same kind of load. One more was
found: the ring port's held command words loaded at an accepted frame, and
a frame sent while the ring domain was in reset was accepted. The core
never took such words, since the request toggles only after a later frame
loads them again, but the words did change in reset. A fourth case of the
bench frames writes across a ring reset and watches the held words with a
probe bound to the ring port: on B0 they changed at the first frame edge of
the reset (``write 1 address 208 data 5a5ac3c3 became write 0 address 000
data 00000000``), and no write landed.

3 Revision B1
=============

``flow/b1/crossing_hold.patch`` drops the ``~rst_n`` terms from the two
gate enables and loads the command words on ``accept & ring_rst_n``. B1 is
that change made in metal on B0's final database (``flow/b1/b1_change.tcl``
on ``flow/compact/metal_eco.tcl``). Its final form took four work layouts
(R20w):

================================================ ==============================================================
Form                                             Result
================================================ ==============================================================
response gates only: two enable pins moved to    frozen 10 of 10 (no cell added, removed, moved or resized);
the OR gates' decode inputs, ``REVISION`` tie    the sign-off's ``equiv`` passes; sign-off stopped after
swapped                                          ``frozen`` when the command words were added
``accept`` itself gated by the ring reset in     the sign-off's ``equiv`` passes, but the project's own
the RTL; NAND and INV spares on the command      equivalence (``make b1-ci``) fails: synthesis had formed the
words' accept nets                               refuse decode from accept's terms, which the RTL change
                                                 altered and the netlist did not
ring reset from the nearest branch of its tree   ``electrical`` fails: ``rebuffer10418/X`` drives 9 loads
                                                 (at most 8), in every mode and corner
command words alone on ``accept & ring_rst_n``;  ``make b1-ci`` EQUIVALENT, and B0's placed netlist without
the one gate below the moved nets that reaches   the change NOT-EQUIVALENT (its bad input); the routed B1
the ring port's state kept on B0's accept; the   passes the sign-off (section 4)
ring reset from the nearest branch with a load
to spare
================================================ ==============================================================

The final change moves 12 pins of B0's cells, takes two spares
(``spare_g35_nand2_1_0`` 76.7 um and ``spare_g28_inv_1_0`` 81.9 um from
their aim) and one tie net, and routes 13 nets again. The ECO's own timing
at global route is +0.359 ns setup and +0.101 ns hold, and it finds no
antenna violation:

.. code-block:: text

   ECO enable gates: _29623_ and _29029_
   ECO accept: _39430_ gives _12652_, _39434_ gives _12656_
   ECO ring reset: net10420 with 7 loads, 15.3 um from the accept OR gate
   ECO kept on B0's accept: _53252_/B1 (sg13g2_a21oi_1)
   ECO: 2 spares taken, 12 pins moved, 1 drivers changed
   ECO nets to route: 13

4 Revision C0
=============

C0's copy now starts from B0's with the same patch, and the power patch was
written again for the new context of its two changed gate lines; its RTL
proof against that base passes by parts (core 143 s). With the patch C0's
synthesized cell area grew by 2,000 um2 and the outline rule gave a core of
1,375.92 um, one row more than B0's, and a 2,102 um die, over the die goal
that C0 shares with B0. C0 is specified in B0's die, so it now takes B0's
core side of 1,372.14 um by a switch of the compact floorplan script. The
switch's first name, ``BRUBRU_CORE_SIDE``, was already release 1.0's
frozen side, which ``flow/config.mk`` exports to every die: a work build of
B0 then drew a 2,348 um die (DEF ``ca5d4602``). Under its own name the
switch is off for B0, whose rebuild gave its released DEF ``9dc95e88``.

C0's work sign-off on the layout with the first RTL form (R20w) failed in
three checks: the ring reset bench, added as an extra bench, printed
``RESET_OVERTAKE PASS`` as its last line where the sign-off reads ``BENCH
PASS``, and in the sign-off's two-state coverage build its word probe saw
the power-up value as a load in reset at 0 ns; and the record, since C0's
excepted endpoints moved from 8,040 to 8,348. The bench now ends with
``BENCH PASS`` and takes the first value as its start.

5 Interface figures
===================

``tests/interface_figures_tb.sv`` measures, on B1's RTL at four offsets of
``ring_clk`` against ``core_clk`` (``make interface-figures``, run R20f),
the figures that ``doc/interface.rst`` gives for the sample FIFO's
opening, the sample and output latency and the memory test length:

================================================ ==============================================
Figure                                           Measured
================================================ ==============================================
first sample counted                             the 4th ``smp_clk`` edge after the last release
                                                 (both together or ``smp_rst_n`` last, 32 of 32),
                                                 the 2nd (19) or 3rd (13) with ``rst_n`` last
sample latency to the epoch-end stamp            12 cycles (186 records) or 13 (62)
output latency, NCO load stamp to first byte     13 to 20 cycles, 29 to 34 records each
``bist_done`` after a ``bist_en`` rise           the 5,125th ``core_clk`` edge, 32 of 32 starts
``bist_done`` after a ``BIST_CTRL`` write        the 5,126th edge after the execute cycle, 32 of
                                                 32; the 5,142nd or 5,143rd after the frame edge
================================================ ==============================================

At 25 of 64 starts of a memory test ``meas_clk`` rose on the very edge that
starts the hold and fell at once, a pulse of no width in the zero-delay
simulation; the interface now names this runt pulse, and the bench counts
it instead of failing. The bench's first form, run once before it was
committed at other clock phases (12 cycles in 245 records, 13 in 83, the
same edge counts), failed its hold check on every such pulse (29 of 64
starts), which is how the pulse was found. Its width at the pin was not simulated. The extra
edge where a synchronizer resolves late comes from the synchronizers'
structure, not from a simulation. The bench's hold check fails on a copy
whose ``meas_clk`` divider runs through the hold (``make
interface-figures-bad-input``).

6 Release run
=============

``make signoff`` ran in a fresh clone of ``549e758`` (``/var/cache/rel20``)
from 10:58:28. At 11:05, before any die's scripts had run, the clone was
moved to ``f09048f``, which changes only ``b1-scripts`` (B1's spare list
against B0's insertion) and which no stage reads; every stage therefore ran
on the files of ``f09048f``. Later commits change documents and the text
of ``signoff/pending`` rows alone. The run's parts and verdicts are in
``runs/r20_signoff.txt``.

================= ============================================ ==============================================
Part              Verdict                                      Notes
================= ============================================ ==============================================
release 1.0, 1.1  SIGNOFF PASS (29, 30 checks)                 final DEFs as released
A0, A1            SIGNOFF PASS (29, 30 checks)                 final DEFs as released
B0, ``--release`` SIGNOFF FAIL, mutants alone                  25 of 30 by the design bench, mutant 26
                                                               undecided (a ``tool:`` row); DEF as released
B1, ``--release`` SIGNOFF FAIL, mutants alone                  29 checks pass, ``frozen`` and ``record``
                                                               among them; 25 of 30, mutant 26 undecided (a
                                                               ``tool:`` row); final DEF ``1d7863a9``, as R20d
C0                SIGNOFF PASS (29 checks)                     final DEF ``81653180``, as R20d; ``record``
                                                               passes
released DEFs     the five released final DEFs unchanged       ``signoff/released_defs.sha256``
scripts           every die's scripts pass                     C0's idle ratio 18.5%, open as listed
patterns          the five revisions reach their coverage and  B1 96.30%, 2,341 patterns, 211.0 ms; C0
                  pass their checks                            96.41%, 2,586 patterns, 233.0 ms
================= ============================================ ==============================================

B0's and B1's release sign-offs fail on one item: their proof of mutant 26
ended undecided, as in R19 and in B1's work runs, so the design bench alone
catches 25 of 30 against 26. The two rows stand in ``signoff/pending`` as
faults of the sign-off tool, with ``make c0-mutant26-proof`` standing in
(the ring port of B1 and C0 is the same file), and ``make signoff`` fails
on them. Every other check of both passes, and C0 at the standard bars
passes whole. The run ended at 14:09:13, after 190 min 45 s, with ``make
signoff: FAIL: B0 B1``.

C0's power on its new layout, traced by instance in R20's scripts: 11.415
mW tracking and 2.110 mW idle cell power, 18.5% (18.0% in R18), with 1,914
clock tree cells and 127 clock gates; its RTL proof against B1's base
passed by parts in the same scripts. The IR maps of C0 at virus power are
``runs/r20_ir_vdd.png`` and ``runs/r20_ir_vss.png`` (0.423% VDD, 0.304%
VSS); B1's equal B0's (``runs/r17_ir_*.png``).

Not run in this release: the kit's extra DRC rules on B1's and C0's GDS,
C0's sign-off at the release bars (``make c0-release``), and a second
``--release`` sign-off of B0 or B1 on a quiet machine.

