.. ============================================================================
.. r22_release.rst : release 1.8 signed off again with the design bench's
..                   refused-write step
.. ============================================================================

=====================================================================
R22 Release 1.8 again: the design bench reaches mutant 2
=====================================================================

1 Runs
======

Release 1.8's B2 and C0 missed the release bars in R21 on one mutant of
their draws, mutant 2, which inverts the commit term of the schedule bank
enable in ``reg_file.sv``. The design bench (``tb/brubru_tb.sv``), which
the project takes as it is given, now has one more step at the end of run
``ring``: a time pulse restarts the frame, ``SCHED_CTRL`` bit 2 arms a swap
early in the frame, a schedule write of 0xDEADBEEF to word 1 must be
answered with status 2, no command is sent until the frame boundary has
passed, and then ``SCHED_CTRL`` must read the swap done and word 1 must
read 0x0000_0001, the word that the bank made inactive by the swap held
(``doc/interface.rst`` 7 and 12). No RTL, constraint, flow or layout
changed, and every final DEF is R21's. The runs are given in the following
table.

========== ============================================================== ==========================================
Run        What                                                           Where
========== ============================================================== ==========================================
R22        ``make signoff`` from a clean checkout of ``1b07dd0``          section 2, ``runs/r22_signoff.txt``
R22r       C0 at the release bars (``make c0-release``), R22's clone,     section 3
           ``1b07dd0``
R22c       C0 at the standard bars again, R22's clone, ``0e78152``        section 3
R22b       B2 at the release bars again, R22's clone, ``0e78152``         section 3
========== ============================================================== ==========================================

``0e78152`` changes ``signoff/pending`` alone against ``1b07dd0``: B2's
and C0's mutant rows become ``tool:`` rows (section 3).

2 Release run
=============

``make signoff`` ran in a fresh clone of ``1b07dd0`` (``/var/cache/rel22``)
from 20:26:11 to 23:20:29 (174 min 18 s). ``.ci/run`` ran beside it in a
fresh clone of the same commit with an empty HOME, on cores 9 to 14, and
passed in 23 min 40 s.

================= ============================================ ==============================================
Part              Verdict                                      Notes
================= ============================================ ==============================================
release 1.0, 1.1  SIGNOFF PASS (29, 30 checks)                 final DEFs as released
A0, A1            SIGNOFF PASS (29, 30 checks)                 final DEFs as released
B0, ``--release`` SIGNOFF PASS (29 checks)                     26 of 30 by the design bench, 19 of 20 in
                                                               control; mutant 26 proved equivalent
B1, ``--release`` SIGNOFF PASS (30 checks)                     26 of 30, 20 of 20; mutant 26 proved
                                                               equivalent
B2, ``--release`` SIGNOFF FAIL, mutants alone                  25 of 30 by the design bench: mutant 2
                                                               caught in run ``ring``, mutant 26 left
                                                               undecided; final DEF ``7581d881``, as R21's
C0                SIGNOFF FAIL, mutants alone                  27 of 30 with the extra benches, 26 of 30 by
                                                               the design bench alone; the check fails
                                                               because nothing failed under C0's row any
                                                               longer (section 3); final DEF ``079899b5``,
                                                               as R21's
released DEFs     the six released final DEFs unchanged
scripts           every die's scripts pass                     C0's idle ratio 18.2% and cell area +1.23%,
                                                               open as listed
patterns          the six revisions reach their coverage and   B2 96.30%, 2,331 patterns, 210.1 ms; C0
                  pass their checks                            96.55%, 2,600 patterns, 234.3 ms
================= ============================================ ==============================================

Every figure of every sign-off equals R21's but the wall time of the RTL
simulation, which moved by -2.7 to +1.5 s, so the tables of ``README.md`` and
``doc/spec.rst`` 18.7 and 20.6 keep R21's figures. B2's and C0's scripts
and patterns gave R21's figures as well.

3 Mutant 26
===========

In run ``ring`` the design bench now catches mutant 2 in B2 and in C0
(``register 201 reads deadbeef, expected 00000001`` in both runs' logs of
mutant 2). The only survivor in B2 that B1
does not share is mutant 26, the ring port's done synchronizer with its
first stage never reset, which ``doc/spec.rst`` 18.7 shows to be
equivalent. The sign-off ends its proof of a survivor with ``pdr`` under a
17 s CPU-time limit, and for this mutant the proof ends differently from
run to run on the same files:

====== ============================ ========================== =======================================
Run    Die, bars                    Mutant 26                  Design bench alone
====== ============================ ========================== =======================================
R22    B0, release                  proved (0.06 s)            26 of 30
R22    B1, release                  proved (0.06 s)            26 of 30
R22    B2, release                  undecided at the limit     25 of 30
R22    C0, standard                 set aside by the sign-off  26 of 30 (27 of 30 with the extra
                                    and redrawn                benches)
R22r   C0, release                  undecided at the limit     25 of 30
R22c   C0, standard                 undecided at the limit     25 of 30 (26 of 30 with the extra
                                                               benches)
R22b   B2, release                  undecided at the limit     25 of 30
====== ============================ ========================== =======================================

R21 proved the same mutant on B2's same RTL. So B2 and C0 miss the
release bars by one mutant whose verdict the sign-off does not settle.
Their rows in ``signoff/pending`` are now ``tool:`` rows, as B0's and B1's
are, and ``make c0-mutant26-proof``, in C0's scripts of every ``make
signoff``, stands in: it proves the ring port with the mutant equal to the
ring port of B1, B2 and C0 (one file, unchanged since B1), and its bad
input fails. C0's standard sign-off in R22 failed on its old row, which
was not a ``tool:`` row, because nothing failed under it; with the
``tool:`` row R22c gave SIGNOFF PASS (29 checks), and R22b gave B2's
release verdict of R22 again.

The other survivors are B1's: ``spine_valid`` never reset (no pin effect
under the specified reset), lane 4's dump request in the arbiter's busy
term (power alone), a bypass read data bit (test mode alone), and bit 16
of the first schedule bank's BIST compare, which only the faulty-memory
runs reach at the standard bars.

4 Open
======

- B2's and C0's ``--release`` sign-offs fail on their mutant checks alone,
  listed as ``tool:`` rows; release 1.8 is therefore not signed off at the
  release bars.
- Not run in this record: the kit's extra DRC rules on B2's and C0's GDS,
  and any attempt on C0's idle ratio or cell area (both listed).
