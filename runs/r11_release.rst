.. ============================================================================
.. r11_release.rst : release 1.0 sign-off, views and netlist runs
.. ============================================================================

=================
R11 Release 1.0
=================

1 Run
=====

Release 1.0 is commit ``b7a1b3a``. A fresh clone of it, with an empty
``build/`` and the locked limits beside it, ran ``make signoff`` (21.0
minutes), then ``signoff run signoff/brubru.toml --release`` on the same
build (17.8 minutes) and ``make views`` (1.5 minutes). Both sign-off runs
ended SIGNOFF PASS with 30 checks, ``lock`` included, and every project
script passed, the new BIST netlist simulation among them. The level lines
and script verdicts are in ``r11_signoff.txt``; the last lines were::

    PASS  lvs          26 of 26 items passed, 961 s
    SIGNOFF PASS brubru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    BIST PASS: the fault-free run and 6 stuck-bit runs pass on build/flow/orfs/results/ihp-sg13g2/brubru/base/6_final.v

    PASS  lvs          26 of 26 items passed, 1064 s
    SIGNOFF PASS brubru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The design, constraints and layout flow are those of R08 and R10, and every
figure of the sign-off report equals R10's but the mutant score and the
simulation time. ``make signoff`` counts the stuck-bit bench and catches 28
of 30 mutants; ``--release`` does not count an extra bench and catches 27
of 30. Both catch 19 of 20 in control logic.

2 Figures
=========

The main figures of the release are given in the following table, against
R08, the last run before the limits were corrected.

=================================== =============== ===============
Figure                              R08             R11
=================================== =============== ===============
Verdict                             SIGNOFF OPEN    SIGNOFF PASS
Setup slack, slow, func/bist/capt.  +0.211 ns       +0.211 ns
Setup slack, slow, shift            +0.554 ns       +0.554 ns
Hold slack, fast / slow             +0.055 / 0.122  +0.055 / 0.122
Virus power, typical corner         81.0 mW         81.0 mW
Static IR drop, VDD / VSS           0.449% / 0.375% 0.449% / 0.375%
Idle / tracking cell power          2.590 / 18.639  2.590 / 18.639
Idle over tracking                  13.9%           13.9%
Insertion, slow / fast              2.13 / 0.90 ns  2.13 / 0.90 ns
Skew, slow / fast                   0.41 / 0.17 ns  0.41 / 0.17 ns
Hold buffers                        0.71%           0.71%
Standard-cell area                  908,334 um2     908,334 um2
Utilization (cells and macros)      52.7%           52.7%
Mutants, all / control (release)    90% / 95%       90% / 95%
Coverage, lines / branches          98.8% / 97.9%   98.8% / 97.9%
=================================== =============== ===============

The virus power is taken over the virus window of ``+test=workload``
(221,173 to 243,973 ns) at the typical corner, with a write in every cycle
added for the four single-port SRAMs; the pads draw 6.54 mW of it and the
SRAMs 29.14 mW. The idle and tracking figures are cell power of
``+test=idle`` and ``+test=track`` on the routed netlist at the typical
corner, pads left out.

The IR maps of the release (``make ir-maps``) are byte for byte those in
``runs/ir_vdd.png`` and ``runs/ir_vss.png``. The worst drop is 5.39 mV on
VDD at (1281.6, 1357.0) um and 4.50 mV on VSS at (1550.4, 1459.1) um, over
the lane array. At 1.25 times the virus power a static drop scales to
6.74 mV and 5.63 mV, which leaves 12.46 mV and 13.57 mV of the 19.2 mV
limit. No hot-spot strap was needed, so the maps before and after that step
are one map, and no grid change was made, so no timing was lost to one.

3 Views
=======

``make views`` wrote the files of the following table into ``build/views``.
The GDS and SPEF carry the date of the build, so their checksums change
from one build to the next; the others were equal to those of a build from
the R10 layout.

==================================== ========== ================================================================
File                                 Bytes      SHA-256
==================================== ========== ================================================================
``brubru.gds``                       151606046  7ca44fc53884716b0ceae8b4713649c99e7cd868cc45cd1f2b1810bebcc08ecb
``brubru.lef``                       13271      9d9f7c0f162efda4b2f88d1c6266577cc43fe88f1daf0358b4ff4cdfe0435cc3
``brubru.v``                         10131150   60abc0bce2ee673b1d2f655cdfd6be29fb732bb1fe0493e64f44f245a581a038
``brubru_slow_1p08V_125C.lib``       76787      3269929a6483435a7d4fdcec40f42ef8a21b915755337129187b4935059f99b5
``brubru_typ_1p20V_25C.lib``         76260      ea30d47d5afa60b96c6081d9a884941f3cc34a925452fc685dfcca1f50741f91
``brubru_fast_1p32V_m40C.lib``       76458      9e0d5686745a8f0d2e7a287bcebdf3ce6d19bdc1d8cba42ef5394a17a85b4458
``brubru_slow_1p08V_125C.spef``      48699583   e29cfc564975efb6084b87fbea358d39e71a74860b1ad673ad714aa4598ccb7e
``brubru_typ_1p20V_25C.spef``        48699580   f66cdffdc67d5edf6a832504efd62dcace4daede9fcb0e41905546689b949a9c
``brubru_fast_1p32V_m40C.spef``      48699583   2261cb7bc31817f6af374f73b9f4b5ff5ec8f7b5474d31daafcba8c7b4170870
``brubru_func.sdc``                  9429       d34fd66dff3441b70666a768687b418d6c61d620a12130305b05e17d60746a7d
``brubru_bist.sdc``                  9428       69e0b61502d1f027ce05ddb8341aa45f9bcbe14d8a6c14e679ddd55a285cdcaf
``brubru_shift.sdc``                 4486       f50b2134833f4069057c37a8a4c6c8fb463bd230c21168f160c1a1653bffdff0
``brubru_capture.sdc``               4644       6a9dd25d88b7c7b4f90e186d6c745bc50c042eb814879ec96ab25bab8c85028c
==================================== ========== ================================================================

4 Netlist simulations
=====================

Both netlist simulations ran on the routed netlist of the release in zero
delay, with the kit's cell, pad and behavioural SRAM models and no timing
checks. ``make scan-sim`` shifted four chains of 2,225, 2,224, 2,224 and
2,224 flops at 25 MHz and compared 26,691 bits, none wrong. ``make
bist-sim`` ran the testbench's ``bist`` run, with the test started by
``bist_en`` and by ``BIST_CTRL`` and ``bist_done`` seen both times, and
six ``bist_stuck`` runs with one stuck read bit in each macro. In each of
them ``bist_done`` rose 5,125 cycles after ``bist_en`` and ``bist_fail``
rose in the pass that reads the faulty port. The chip reports a fault only
on ``bist_fail`` and names no failing macro, so the run names the macro
that it faulted.

5 Findings answered
===================

The findings of the review of the first full pass were answered by the
commits of the following table.

==================================================== ==========================================
Finding                                              Commits
==================================================== ==========================================
Surviving mutants get better tests                   ``19504a9``, ``49d70a9``, ``05b7f9d``
Unused region script in the flow folder              ``0cd8f4e``
Tool names in the landing script                     ``d682621`` (tools), ``499d544``
Planned size of about 32,000 cells                   ``22cda74``
No area column in the run table                      ``346b921``
==================================================== ==========================================

6 Not run or not counted
========================

* Three mutants survive at the release, and a fourth (a BIST compare bit)
  is caught only by the stuck-bit bench, which a release does not count.
  The README gives the reason for each.
* The kit's extra DRC rules were not run, as at every release of over
  10,000 cells. 765 markers where a bond pad meets its I/O cell, inside
  the kit's pads, are not counted, and the pads, corners, fillers and SRAMs
  are black boxes to DRC and LVS.
* ``antenna`` did not check the inputs of the bond pads and output pads,
  whose LEF has no ``ANTENNAGATEAREA``.
* The SRAM power added to the virus is an estimate from the Liberty write
  energies, and the SRAM timing rests on the kit's Liberty views.
* No capture patterns were simulated and no fault coverage was computed.
