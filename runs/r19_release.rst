.. ============================================================================
.. r19_release.rst : C0's RTL proof and release 1.6's second run
.. ============================================================================

=====================================================================
R19 C0's RTL proof, mutant 26, and release 1.6 again
=====================================================================

1 Runs
======

Release 1.6's first run (R18) left three items open: the idle ratio,
listed after three attempts, the mutant check at the release bars, and the
RTL proof of C0's change against B0, which ended with no answer. This
record closes the proof, proves the mutant that the release bars miss
equivalent, extends the clock-edge bench, and runs ``make signoff`` again
from one commit. No stage of any die changed, and every final DEF is R18's.

========== ============================================================== ==========================================
Run        What                                                           Where
========== ============================================================== ==========================================
T19a-f     proof trials on the work build (section 2)                     ``build/c0_proof``
R19        ``make signoff`` from a clean checkout of ``6cc8455``          section 5, ``runs/r19_signoff.txt``
R19m       B0's mutant check alone in R19's clone, with and without the   section 5
           C0 release row in ``signoff/pending``
R19b       B0's ``--release`` sign-off in R19's clone at ``824a0ac``      section 5
R19r       C0's ``--release`` sign-off in R19's clone at ``9119931``      section 5
========== ============================================================== ==========================================

2 RTL proof of C0 against B0
============================

R18 left the proof of C0's power change against B0's RTL without an answer:
on the whole chip, with the kit's clock gates read as latches, the checker
found no relation for the accumulators' 864 bits within 2,389 s of a
3,000 s budget. Six trials on the work build (T19a to T19f, eight threads) settled its
form:

========================================== ============================================
Trial                                      Result
========================================== ============================================
whole chip, gates as enables by the job    no answer after 1,080 s of 1,800 s; the gate
key of the checker                         latches still unpaired, 896 points open
whole chip with B0's lanes                 no answer after 852 to 1,237 s; 32 points of
                                           the sample FIFO's read side open
lane alone, C0's against B0's              equivalent in 9 s, as read and with the job
                                           key alike
timebase and sample FIFO alone, as read    no relation within a minute; the gate
                                           latches without a partner
timebase and sample FIFO alone, gates      equivalent in 26 s and 1 s
rewritten as load enables
B0 with C0's brubru_core.sv alone          equivalent in 62 s
========================================== ============================================

The proof is therefore split by the files that the patch touches, and in
both designs of every part the gates are rewritten as load enables before
the proof (``checks/gates_as_enables.py``, ``doc/spec.rst`` 18.4). In the
core part the rewrite moves 8,710 flop bits off B0's 117 gates and off the
118 of C0's core file with B0's units, and it leaves no gate in any part,
as no gated clock reaches an SRAM pin or a port. The bad input, lane 0's accumulate gate opened by the strobe, ends on
a difference in 1 s.

3 Mutant 26
===========

At the release bars the design bench catches 25 of C0's 30 drawn mutants
(R18r). The sign-off's own proof of mutant 26, the ring port's done
synchronizer with its first stage never reset, reaches its frame limit on
C0 (``No output failed in 7 frames``), where it proves the same mutant
equivalent on B0, so the mutant counts as a survivor. ``make
c0-mutant26-proof`` takes the ring port alone, C0's copy against the copy
with the mutant written out by hand (``flow/c0/mutant26_sync_cell.sv``),
and proves them equal at the ring port's ports from a reset of one tick,
whatever the inputs, in 4 s. Its bad input, the mutant with a segment that
leaves reset with its top bit set, ends on a difference. The miss stands in
``signoff/pending`` as a row of the sign-off tool. The design bench cannot
take the faulty-memory runs instead: the sign-off's ``design`` check allows
at most 12 runs and fails a bench that reaches inside the design, as a
trial with the twelve runs added showed (``24 runs (at most 12)``, ``3
places where the bench reaches inside the design``).

4 Clock-edge bench
==================

The bench gained a park run and a held run (``doc/spec.rst`` 18.4), and
three copies with one enable term dropped now fail it:

==================================== ======== ================================================
Copy                                 Run      Failing line
==================================== ======== ================================================
track gate without ``fifo_busy``     park     ``track_clk stopped with a record on its way
                                              out: 5815 edges missed``
track gate without ``output_busy``   park     ``track_clk stopped with a record on its way
                                              out: 145664 edges missed``
seen gate without its drop terms     held     ``seen_clk 4478 4470``
track gate without ``arbiter_busy``  none     passes every run with C0's counts
track gate without ``engine_busy``   none     passes every run with C0's counts
==================================== ======== ================================================

The last two terms are covered by the lanes' own: a lane keeps its dump
request until the grant and counts the dump as outstanding until the
reload lands, so no cycle of the six bench runs had the arbiter or engine
busy with no lane active. ``make c0-edges`` takes 8 s for its five runs and
``make c0-edges-bad-input`` 18 s.

5 Release run (R19)
===================

A fresh clone of commit ``6cc8455`` in ``/var/cache/rel17`` with an empty
``build/`` ran ``make signoff`` from 21:26:53 to 00:03:24 UTC (156 min 31 s,
``runs/r19_signoff.txt``), with the lanes as in R18 and nothing else on the
machine. Every part passed but B0's sign-off:

============== ============================================= ========
Part           Result                                        Ended
============== ============================================= ========
release-builds releases 1.0 and 1.1 built to GDS             21:33:00
release-1.0    SIGNOFF PASS brubru: 29 passed
builds         A0, A1, B0 and C0 built to GDS                21:52:00
scripts-1.0    passed                                        21:52:51
release-1.1    SIGNOFF PASS brubru-eco: 30 passed
released-defs  the five released final DEFs equal            22:07:26
               ``signoff/released_defs.sha256``
scripts-1.1    passed                                        22:09:26
patterns-A0    checks passed                                 22:20:15
A0             SIGNOFF PASS brubru-compact-a0: 29 passed
scripts-A0     passed                                        22:27:08
A1             SIGNOFF PASS brubru-compact-a1: 30 passed
scripts-A1     passed                                        22:45:59
patterns-A1    checks passed                                 22:49:20
B0 (--release) SIGNOFF FAIL brubru-compact-b0: 28 passed,
               failed: mutants (25 of 30, bar 26)
scripts-B0     passed                                        23:02:05
C0             SIGNOFF PASS brubru-compact-c0: 29 passed
patterns-B0    checks passed                                 23:22:46
scripts-C0     passed, the RTL proof and the mutant 26 proof 23:28:53
               among them; the power ratio fails (18.0%) and
               is open, listed in ``signoff/pending``
patterns-C0    96.52%, checks passed                         00:03:24
============== ============================================= ========

All six final DEFs equal R18's (``2ae30d64``, ``303a3779``, ``72f45b7e``,
``e990a037``, ``9dc95e88``, ``73f1d713``). In C0's scripts the proof's parts
took 166 s (core), 5 to 6 s (each lane), 0 to 2 s (sample FIFO, pulse
detector, register file) and 57 s (timebase) on three cores, and the
mutant 26 proof 4 s.

B0's sign-off at the release bars failed its mutant check with 25 of 30
caught by the design bench: mutant 26, the same ring port mutant, was left
undecided, where R17 and R18 proved it equivalent with the same RTL and
configuration. The only input that had changed was ``signoff/pending``,
which listed C0's release miss under the sign-off's key
(``brubru_c0:mutants:all``). Three more runs in R19's clone followed:

========================================================== ================= =============================
Run                                                        Row of C0         B0's mutants, design bench
========================================================== ================= =============================
B0's ``--release`` sign-off alone, cores 0 to 7, at 23:31  sign-off's key    25 of 30 (mutant 26
                                                                             undecided), 1,173 s
B0's mutant check alone (``--only design,bench,mutants``)  taken out         26 of 30 (86.7%), 477 s
B0's ``--release`` sign-off at ``824a0ac`` (R19b), beside  project's own key 25 of 30 (mutant 26
``make ci``                                                                  undecided), 1,032 s
========================================================== ================= =============================

The row is not the cause, since R19b failed without it. The sign-off's
proof of mutant 26 is limited in time, and on the same inputs it decided
the mutant in some runs and not in others. B0's release mutant check is
therefore listed in ``signoff/pending`` as a fault of the sign-off tool,
with ``make c0-mutant26-proof`` standing in: B0 and C0 share the ring port
and the synchronizer cell, so the proof covers B0's mutant too. C0's
``--release`` run at ``9119931`` in the same clone (R19r, ``make
c0-release``) failed on its mutant check alone as R18r did, 25 of 30 with
mutant 26 undecided, the check marked open with the ``tool:`` row (28
checks passed).

6 Closed and open
=================

Closed: C0's RTL is proved equal to B0's from reset (``make
c0-power-proof``, in ``make ci`` and ``make signoff``), with its bad input;
the clock-edge bench sees the track gate's FIFO and output terms and the
seen gate's drop terms; mutant 26 is proved equivalent by the project.

Open, listed in ``signoff/pending``:

- C0's idle ratio, 18.0% against 15%, after three attempts (R18).
- C0's mutant check at the release bars, 25 of 30 against 26 (R18r), and
  B0's, which the same mutant passes or fails from run to run (R19); so
  ``make signoff`` at ``6cc8455`` did not pass, and release 1.6's record of
  all six dies passing in one run stays R18 at ``92abf1f``.

Open otherwise: the track gate's arbiter and engine terms have no failing
copy in the clock-edge bench (argued redundant, not proved); the held run
stops the core clock, which the interface does not allow; the proof holds
``test_mode`` low and covers neither scan nor glitches.
