.. ============================================================================
.. r04_clock_tree.rst : core clock tree insertion delay and skew
.. ============================================================================

=======================
R04 Core clock tree
=======================

The first routed layout (R03) missed the insertion target: the latest
``core_clk`` sink was 4.24 ns from the pad at the slow corner, against 3.5 ns.
The clock report of the project (``make clock-report``) split it into the pad
(1.21 ns, of which 1.08 ns is the board driver into the 1.52 pF that
extraction gives the pad pin), the trunk (1.02 ns: 16 inverters forced by a
buffer distance of 100 um, and a 450 um detour to reach the scattered lane
gates) and the gated subtrees (1.81 ns, each nearly as wide as the core).

The fix dropped the buffer distance, so the tree builder takes the trunk to
the center in two stages, and grouped the eight root clock gates at the mean
position of the lane registers before the tree is built
(``flow/clock_gates.tcl``). The figures below are from the clock report on
the routed layout with the flow's extraction, at both corners.

=========================== =============== =============== =============== ===============
Figure                      R03 slow        R04 slow        R03 fast        R04 fast
=========================== =============== =============== =============== ===============
Insertion min / max (ns)    3.689 / 4.242   2.532 / 2.858   1.584 / 1.808   1.081 / 1.207
Skew (ns)                   0.553           0.326           0.225           0.126
Setup WNS (ns)              0.270           0.434           3.711           3.785
Hold WNS (ns)               0.196           0.118           0.072           0.061
Hold buffers (% of area)    2.64            0.63            2.64            0.63
Clock buffers / levels      3,618 / 41      1,947 / 15
=========================== =============== =============== =============== ===============

The report reads the flow's nominal extraction at both corners. Sign-off
extracts with maximum RC at the slow corner, so the slow insertion there is
expected about 0.15 ns higher. The bist, shift and capture modes were timed
by the sign-off runs, not by this report.
