.. ============================================================================
.. r15_revisions.rst : release 1.4, revisions A0 and A1 of the compact die
.. ============================================================================

=================================================================
R15 Release 1.4, revisions A0 and A1 of the compact die
=================================================================

1 Change
========

Release 1.4 gives the compact die base layers built for metal-only changes
(revision A0) and makes the first such change on A0's routed database
(revision A1), as ``doc/spec.rst`` section 16 describes. A0 is release
1.3's compact die with 49 spare cell groups, a ``REVISION`` register from
tie-cell pairs and the memory bypass clocked from its units' gated clocks,
implemented again from synthesis. A1 adds bit 5 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` (memory test done) and sets ``REVISION``'s metal number to 1,
in 26 spare cells and new wires only. Releases 1.0 and 1.1 are unchanged.

Run R15 is ``make signoff`` in a fresh clone with an empty build folder
(153 minutes). It began at commit ``12280c1`` and was moved to ``e7e05e1``
before it reached the pattern flows; ``e7e05e1`` changes only the pattern
flow's chain test (``dft/src/faultsim.rs``, section 6), which no earlier
stage reads, so every stage ran on the files of ``e7e05e1``, the release
commit. Releases 1.0 and 1.1, A0 and A1 ended SIGNOFF PASS (30, 31, 30 and
31 checks), every project script passed on each layout, and
both revisions' patterns reached their coverage and passed their checks.
The verdict lines, script results and checksums are in
``runs/r15_signoff.txt``. The figures of
sections 2 to 5 are those of the work build, whose A0 and A1 layouts the
clean run repeats byte for byte (section 7); those of section 6 are the
clean run's.

2 Idle power of the memory bypass
=================================

Release 1.3's idle cell power was 0.355 mW above release 1.2's (14.4% of
tracking against 12.8%). The power report by group put the whole rise in
the clock tree group, and ``make clock-tree-power``, which sums the idle
run's tree power by the sinks that each tree buffer reaches, found where,
as the following table shows.

================================== ============ ============ =================
Idle run, typical corner           Release 1.2  Release 1.3  Revision A0
================================== ============ ============ =================
Clock tree group                   0.920 mW     1.261 mW     1.007 mW
Toggling tree buffers (over 1 uW)  85           132          121
Tree buffers reaching bypass gates none         111, 0.428   13, 0.000 mW
                                                mW
Bypass clock gates                 none         0.016 mW     0.000 mW
Bypass registers                   none         0.0002 mW    0.0006 mW
Logic of the samples group         0.111 mW     0.111 mW     0.109 mW
Idle over tracking, cell power     12.8%        14.4%        12.7%
================================== ============ ============ =================

The observe logic and the bypass registers draw almost nothing: the eight
bypass clock gates hung on the ungated ``core_clk`` tree beside the
macros, and the tree that reached them toggled in every cycle. In A0 each
bypass gate takes the gated clock of its port's unit (the loop engine, the
measurement path or the sequencer), which the idle run keeps closed, and
the idle ratio fell to 12.7% with the spares in. The remaining tree power
above release 1.2's follows the larger die and the spare flops' branches,
none of which toggles in the idle run.

3 Revision A0 against release 1.3
=================================

The outline rule of section 8.5 counts the spare groups as cells
(950,689 um2 with 17,337 um2 of spares, 477,871 um2 of macros), which gives
378 rows, a core side of 1,428.84 um and a die of 2,155 um (69.97% at the
floorplan). A first trial of the spares in release 1.3's 2,148 um die
(T15a) missed setup by 34 ps on the path from ``u_meas_bank1``'s read data
to the BIST compare; at 2,155 um (T15b and A0) setup is met with +0.124 ns.
A0 against R14 is given in the following table.

================================== ==================== ====================
Figure                             Release 1.3 (R14)    Revision A0 (R15)
================================== ==================== ====================
Die                                2,148 um, 4,613,904  2,155 um, 4,644,025
                                   um2                  um2
Setup, slow, func / capture /      +0.141 / +0.209 /    +0.124 / +0.322 /
shift                              +0.612 ns            +0.724 ns
Hold, fast / slow                  +0.015 / +0.071 ns   +0.070 / +0.262 ns
Virus power                        82.49 mW             83.67 mW
Static IR drop, VDD / VSS          0.513% / 0.364%      0.474% / 0.355%
Idle over tracking                 14.4%                12.7% (2.510 /
                                                        19.780 mW)
Insertion, slow / fast             2.05 / 0.87 ns       2.12 / 0.88 ns
Skew, slow / fast                  0.28 / 0.10 ns       0.30 / 0.09 ns
Hold buffers                       0.99%                0.90% (765 cells)
Standard-cell area, routed         954,534 um2          971,588 um2
Utilization, routed                70.91%               71.01%
Flops on the chains                9,239                9,337 (98 spare)
Chains                             2,310 x 3 + 2,309    2,335 + 2,334 x 3
Mutants, all / control             28 of 30, 19 of 20   28 of 30, 19 of 20
================================== ==================== ====================

Every project script passed on A0: clock report at both corners, idle
ratio, scan shift through the four chains, four-state reset, netlist BIST
with its 12 stuck-bit runs, TopMetal2 spacing, filler rules, signal layers
and the IR maps.

4 Spare cells
=============

The 49 groups of 25 cells (353.8 um2 each) take 17,337 um2, 1.87% of the
placed standard-cell area of 924,832 um2 (fill and decap aside). The
largest distance from a standard-cell site to the centre of a group is
159.1 um, at (1791.12, 822.15) um in a three-row strip between the two east
keep-outs, nearest ``spare_g20``. The check fails, as it must, on the
placed DEF without the south-west corner group, at a site that group would
reach, and on a DEF without spares, with an unknown section, cut short or
missing (``make spare-distance-bad-input``).

The 98 spare flops hang on seven root gates: the loop engine's (17 groups),
the measurement path's (10) and lanes 0, 1, 2, 4 and 5 (8, 2, 2, 6 and 4).
None of their 52 leaf nets toggles in the idle run. The spare list of the
final DEF equals the list at insertion: 1,225 spare cells and 8 revision
ties in the same places with the same tie connections (``make spare-list``;
moving one spare by a site fails it). The flow added one buffer or delay
cell on 20 of the 98 scan nets that leave a spare flop's Q, and touched
none of the spares.

5 Revision A1
=============

5.1 The change
--------------

The change is 26 gates of spare kinds (``flow/compact/a1_change.tcl``),
mapped by ``flow/compact/metal_eco.tcl`` onto A0's final database. Each gate
took the free spare of its cell in the group nearest its pins, as the
following table shows; the distance is from the gate's aim point (the mean
of the pins that it connects) to the group's centre.

=============== ========= ======================= ===== ========
Gate            Cell      Spare                   Group Distance
=============== ========= ======================= ===== ========
done_flag       sdfrbp_1  spare_g37_sdfrbp_1_0    37    136 um
done_nor        nor2_1    spare_g24_nor2_1_0      24    102 um
done_or         inv_1     spare_g24_inv_1_0       24    11 um
enable_flag     sdfrbp_1  spare_g29_sdfrbp_1_0    29    126 um
enable_hold     mux2_1    spare_g29_mux2_1_0      29    109 um
irq_term        a21oi_1   spare_g29_a21oi_1_0     29    138 um
irq_or          inv_1     spare_g29_inv_1_0       29    92 um
high_zero_0     nor2_1    spare_g36_nor2_1_0      36    72 um
high_zero_1     nor2_1    spare_g36_nor2_1_1      36    79 um
high_zero_2     nor2_1    spare_g36_nor2_1_2      36    61 um
high_zero_3     nor2_1    spare_g43_nor2_1_0      43    104 um
read_ok_0       nor2_1    spare_g37_nor2_1_0      37    158 um
read_ok_1       nor2_1    spare_g29_nor2_1_0      29    165 um
high_pair_0     nand2_1   spare_g36_nand2_1_0     36    10 um
high_pair_1     nand2_1   spare_g43_nand2_1_0     43    76 um
read_ok         nand2_1   spare_g36_nand2_1_1     36    135 um
low_pair        xor2_1    spare_g36_xor2_1_0      36    45 um
low_match       nand2_1   spare_g36_nand2_1_2     36    19 um
high_match      nor2_1    spare_g43_nor2_1_1      43    83 um
read_match      nor2_1    spare_g43_nor2_1_2      43    161 um
select_match    nand2_1   spare_g43_nand2_1_1     43    8 um
read_bit        mux2_1    spare_g36_mux2_1_0      36    110 um
read_bit_n      inv_1     spare_g36_inv_1_0       36    12 um
read_term       nor2_1    spare_g35_nor2_1_0      35    178 um
read_or_n       nor2_1    spare_g35_nor2_1_1      35    29 um
read_or         inv_1     spare_g35_inv_1_0       35    42 um
=============== ========= ======================= ===== ========

The ``irq`` flop's reset moved to the core reset's nearest buffer branch,
its data pin and ``response_data[5]``'s data pin to the new OR gates, and
``REVISION`` bit 0's net from its tie-low to its tie-high, the tie-low
taking the tie-high's former open net. 62 nets were routed again: the 26
gates' nets, the moved pins' old and new nets, the spare groups' tie nets
that lost pins, and the two clock leaves. The mapped netlist of a placed A0
was proved equal to A1's RTL in CI, and the routed one by the sign-off's
``equiv`` against A1's synthesized RTL.

5.2 Clock leaves
----------------

Each new flop took the leaf of the register that it extends, found from
that register's clock pin. The leaf checks before detailed routing, at
global route, are given in the following table.

=============== ============================ ===== ====== =========
New flop        Leaf                         Sinks Slew   Worst hold
=============== ============================ ===== ====== =========
``IRQ_STATUS``  ``clknet_leaf_0__00516_``    6     90 ps  +0.245 ns
bit 5
``IRQ_ENABLE``  ``clknet_leaf_0__00512_``    6     89 ps  +0.310 ns
bit 5
=============== ============================ ===== ====== =========

Both slews are under 150 ps, so no spare buffer became a leaf driver, and
no hold fix was needed. No antenna violation came out of the reroute.

5.3 Metal-only proof and A1 against A0
--------------------------------------

The sign-off's ``frozen`` check of A1 against A0's final DEF passed with
ports, pins, pin order, outline, placement and base layers kept and the
grid's top layers unchanged: ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 62. A first
attempt counted one cell removed, because the tie-low of bit 0 was left
with no net at all; the two ties now trade nets. A1 against A0 is given in
the following table.

================================== ==================== ====================
Figure                             Revision A0          Revision A1
================================== ==================== ====================
Setup, slow, func                  +0.124 ns            +0.124 ns
Hold, fast / slow                  +0.070 / +0.262 ns   +0.070 / +0.262 ns
Virus power                        83.67 mW             83.66 mW
Static IR drop, VDD / VSS          0.474% / 0.355%      0.474% / 0.355%
Idle over tracking                 12.7%                12.7%
Insertion, slow / fast             2.12 / 0.88 ns       2.12 / 0.88 ns
Skew, slow / fast                  0.30 / 0.09 ns       0.30 / 0.09 ns
Wire length                        2,776,908 um         2,784,185 um
Flops                              9,239 and 98 spare   9,241 and 96 spare
================================== ==================== ====================

The IR maps of A1 at virus power are ``runs/r15_ir_vdd.png`` and
``runs/r15_ir_vss.png``.

A1's bench (``tests/memory_test_irq_tb.sv``) passed on A1's RTL and routed
netlist: ``irq`` rose 19 and 23 core cycles after ``bist_done`` for the
register and pin starts, stayed high through the hold and a ring reset
(low while ``ring_rst_n`` was held, as the interface gives), and ``rst_n``
cleared it and bit 5; with the enable left at 0 it stayed low, and
``REVISION`` read 0xA1. On A0's RTL it fails on bit 5, as it must.

6 Patterns of both revisions
============================

Each revision's patterns were made on its own routed netlist by ``make
dft-atpg`` and ``make dft-atpg-a1`` and checked by ``make dft-checks`` and
``make dft-checks-a1``, with the settings of release 1.3 (eight threads,
16 partitions, seed 1). Every pattern file and STIL program names its
revision and the SHA-256 of its netlist, and every check compared it. The
figures are given in the following table.

=============================== ======================= =======================
Figure                          Revision A0             Revision A1
=============================== ======================= =======================
Faults, all / collapsed         346,340 / 259,996       346,340 / 259,946
DT-ATPG                         230,397 (66.52%)        230,653 (66.60%)
DT-CHAIN                        86,805 (25.06%)         86,805 (25.06%)
UT-TIED / UT-UNUSED             15,718 / 2,068          15,618 / 2,020
BL-MEMORY / BL-RESET            4,205 / 2,474           4,105 / 2,479
ND                              4,673 (1.35%)           4,660 (1.35%)
Test coverage                   96.54%                  96.58%
Test coverage, collapsed        97.18%                  97.19%
Fault coverage                  91.59%                  91.66%
Patterns                        2,468                   2,587
Test cycles at 40 ns            5,772,261 (230.9 ms)    6,050,245 (242.0 ms)
Parallel check, bits compared   23,088,140, none wrong  24,201,385, none wrong
Faults forced and failing       1,000 of 1,000          1,000 of 1,000
=============================== ======================= =======================

A0's list has 5,884 faults more than release 1.3's, for the spare cells,
the ``REVISION`` logic and the bypass gates' clocks. The spares' tied inputs
and open outputs are classed as tied and unused, and the spare flops are
shifted by the chain test like any flop. At the release commit the units of the
coverage report give the spare cells no row of their own, and their faults
are counted in the unit of a neighbouring flop on the chain. Commit
``b29833d``, after it, reports them as a unit of their own: on A0's routed
netlist 7,252 faults, none of them ND, with classes and patterns unchanged
(work build).

The chain test on CI's placed netlist failed until the chain simulation
also evaluated constant fanins that no single input change can flip: each
bypass clock gate there has GATE and SCE at 1 in shift behind buffers that
drive nothing else, so its latch read unknown. With that fix the routed A0's
patterns are unchanged and 50 faults more are detected by the chain test
(96.5309% before, 96.5449% after, in the work build).

7 Final DEFs
============

Releases 1.0 and 1.1 keep their final DEFs, and the clean run gave A0 and
A1 the DEFs of the work build, as the following table shows (SHA-256, first
16 digits; the full ones are in ``runs/r15_signoff.txt``).

================ ========================================================== ====================
Die              DEF                                                        SHA-256
================ ========================================================== ====================
Release 1.0      ``build/flow/orfs/results/ihp-sg13g2/brubru/base``         ``2ae30d643ad0c3cd``
Release 1.1      ``build/flow/orfs/results/ihp-sg13g2/brubru/eco``          ``303a37799dd5d36e``
Revision A0      ``build/compact/orfs/results/ihp-sg13g2/brubru/base``      ``72f45b7ebf32a40f``
Revision A1      ``build/compact/orfs/results/ihp-sg13g2/brubru/a1``        ``e990a0374a8147f3``
================ ========================================================== ====================

The routed netlists on which the patterns were made are A0's
``3fdee6625f70dc41`` and A1's ``13e0fde64e33c568`` (``6_final.v``).

8 Not run, weak and open
========================

Not run: the sign-off's ``--release`` run on A1 after R15 (for want of
time); the kit's DRC deck with its extra rules on A0 or A1 (it ran on
release 1.3's layout in R14, and A0's cells and pairs are kit cells of the
same kinds, but no run on these GDS files was made); a comparison of A1's
GDS with A0's beyond the sign-off's ``frozen`` check of the database; any
package bonding rule for the 83 um south pad pitch.

Weak: the distance check's margin is 0.9 um; two north-west groups sit
246 and 291 um from the nearest register of their spare flops' domain; the
change took spares up to 178 um from its gates' aim points, and the read
decode alone used 19 of them; the three surviving mutants of section 3 stay
(the bypass read-data inversion, which only ``make bypass-sim`` sees, an
unreset ``drop_toggle`` that only a sample reset shorter than the
interface's minimum would show, and the ring port's ``accept``); global
GatPoly density is 15.40% against a minimum of 15%.

Open in the sign-off: nothing; ``signoff/pending`` is empty.
