.. ============================================================================
.. r10_signoff_clean.rst : clean-checkout sign-off under the present limits
.. ============================================================================

===========================================
R10 Clean-checkout sign-off, present limits
===========================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``0396061`` with an empty
``build/``, so every level was rebuilt from committed files: synthesis, the
layout flow, the GDS with seal ring and fill, the full sign-off and the
project's own scripts. It took 22.5 minutes. The design and the flow are
those of R08 (commit ``08e33e3``); the commits between them change the
limits, records and checks only. The sign-off ended SIGNOFF PASS, and
``signoff run signoff/brubru.toml --release`` on the same build, which
allows nothing open, then passed too (16.2 minutes). The level lines of both
runs are in ``r10_signoff.txt``; the last lines were::

    PASS  drc          3 of 3 items passed, 728 s
    PASS  lvs          26 of 26 items passed, 1042 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS brubru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    SIGNOFF PASS brubru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The one item open in R08, ``routing:top_layer``, is gone with its limit key.
``routing`` passed 5 of 5 items, and ``checks/signal_layers.py`` found no
routed signal wire above Metal5 (0 of 44,997 nets, counted with the pad
ring's nets). ``goals`` now holds four goals, the frozen die area of
5,513,104 um2 among them.

2 Figures
=========

The layout repeats R08 exactly: every one of the 128 figures of the
sign-off report is equal, but the simulation time. The main ones are given
in the following table.

================================== =============== ===============
Figure                             R08             R10
================================== =============== ===============
Verdict                            SIGNOFF OPEN    SIGNOFF PASS
Checks passed (``--release``)      28 (not run)    29 (30)
Setup slack, slow, func/bist/capt. +0.211 ns       +0.211 ns
Setup slack, slow, shift           +0.554 ns       +0.554 ns
Hold slack, fast, every mode       +0.055 ns       +0.055 ns
Virus power                        81.0 mW         81.0 mW
Static IR drop, VDD / VSS          0.449% / 0.375% 0.449% / 0.375%
Standard-cell area                 908,334 um2     908,334 um2
Utilization (cells and macros)     52.7%           52.7%
Synthesized cells                  35,773          35,773
DRC and router markers             0 and 0         0 and 0
Mutants caught, all / control      90% / 95%       90% / 95%
================================== =============== ===============

The project's own scripts passed on the same layout, as in the following
table.

=============================== ========================================================
Script                          R10 result
=============================== ========================================================
``make clock-report``, slow     insertion 1.712 to 2.126 ns, skew 0.413 ns
``make clock-report``, fast     insertion 0.736 to 0.904 ns, skew 0.168 ns
Hold buffers                    594 cells, 6,481 um2, 0.71% of the cell area
``make power-ratio``            idle 2.590 mW, tracking 18.639 mW, 13.9% (21.9% with pads)
``make scan-sim``               chains of 2,225, 2,224, 2,224 and 2,224 flops, 0 bits wrong
``make xreset-sim``             every control output known from the release on
``make tm2-spacing``            no violation (240 TopMetal2 polygons, 139 wide parts)
``make signal-layers``          0 of 44,997 routed signal nets above Metal5
=============================== ========================================================

The mutant survivors are those of R08: three of 30 over all modules (the
``spine_valid`` and ``irq`` synchronizer resets, and one BIST compare bit)
and one of 20 in control logic (the ring port's ``accept`` condition). The
README of R08 gave 28 of 30; the report of both runs gives 27 of 30 (90%).

3 Not run or not counted
========================

* ``lock`` was not applicable in the ``make signoff`` run, because a fresh
  clone has no locked limits beside it. The ``--release`` run compared them
  and passed ``lock``.
* The kit's extra DRC rules were not run, as at every release of over
  10,000 cells.
* 765 markers where a bond pad meets its I/O cell, inside the kit's pads,
  are not counted by the command. The pads, corners, fillers and SRAMs are
  black boxes to DRC and LVS.
* ``antenna`` did not check the inputs of the bond pads and output pads,
  whose LEF has no ``ANTENNAGATEAREA``.
