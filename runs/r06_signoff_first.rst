.. ============================================================================
.. r06_signoff_first.rst : first full sign-off run
.. ============================================================================

=======================
R06 First full sign-off
=======================

The first full run of the sign-off command on the routed chip (six lanes,
old clock tree, no fill) ended SIGNOFF FAIL with 17 checks passed. Its main
failures and their causes:

* ``bench`` and its followers: a run of the testbench still configured the
  global epoch length that had just become a per-lane register.
* ``gatesim`` on the final netlist: ``scan_out`` toggled in function, because
  the chain ends drove the pads straight. The stitch now gates each scan
  output with ``test_mode``.
* ``slack``: hold in shift and capture, worst -2.32 ns from ``scan_in[0]`` to
  a ring-domain flop, whose test clock passes the core tree and a clock mux.
* ``structure``: the lockup latches were not listed; ``crossings``: no
  entries yet; ``electrical``: the 10 pF and 2 pF board loads beyond the pads'
  Liberty limits.
* ``drc``: only the density rules, since the GDS had no fill.
* ``routing``: the 42 chip ports sit on the bond pads' TopMetal2, which the
  check counts as signal routing above Metal5 (listed then in
  ``signoff/pending``; the limit key that counted them was later taken out,
  see ``r08_signoff_final.rst``).

Lines from the report::

    FAIL  slack        69 of 75 items passed, 472 s
            fail hold/shift/slow_1p08V_125C: -2.3227 ns (at least 0), scan_in[0] to u_core.u_ring_port.command_data[10]$_DFFE_PP_/SCD
    PASS  lvs          26 of 26 items passed, 799 s
    PASS  equiv        6 of 6 items passed, 94 s
