.. ============================================================================
.. r07_signoff_second.rst : second full sign-off run
.. ============================================================================

========================
R07 Second full sign-off
========================

After the fixes of R06, the clock tree of R04 and the idle-power gating, the
second full run passed 19 checks, IR drop and power among them. Remaining:

* ``slack``: hold in shift from ``scan_in[0]`` into a head lockup latch
  (-0.68 ns), whose closing edge was the late ring-domain test clock. The
  first chain now starts with a core-domain flop instead, and the layout
  constraints keep 0.2 ns of extra hold margin on ``scan_in``.
* ``exceptions``: the ``scan_out`` bounds of the func and bist modes matched
  no path, since ``scan_out`` is now constant there; they were removed.
* ``drc`` and ``lvs``: the configuration pointed at a stale GDS.
* ``bench``: a run was being edited in the working tree at the time.

The power check took the whole workload run, configuration included
(17.8 mW); the configuration now takes the virus window only, with the
SRAMs that the virus cannot write every cycle given a write per cycle.

=============================== ============ ============
Figure                          R06          R07
=============================== ============ ============
Checks passed                   17           19
Setup slack, worst mode (ns)    +0.223       +0.310
Hold slack, worst mode (ns)     -2.323       -0.684
Static IR drop VDD / VSS        not run      0.105% / 0.089%
=============================== ============ ============
