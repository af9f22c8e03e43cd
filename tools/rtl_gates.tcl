# =============================================================================
# rtl_gates.tcl: gatesyn script, RTL to generic gates for eqcheck
# =============================================================================

# The candidate of an RTL-to-RTL proof: eqcheck takes word-level cells only in
# the golden, so the candidate is the RTL bit-blasted into Yosys gate cells,
# before any optimisation. Every register is kept as written, also one that
# is constant or equal to another, so that each register of the RTL stands in
# the proof.

foreach library $::env(GATES_LIBS) {
  read_liberty $library
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(GATES_TOP) {*}$::env(GATES_SOURCES)

# The pad cells come from the kit's Verilog among the sources, so that the
# resets and test pins reach the core through them.
synthesize -dump blast=$::env(GATES_NETLIST) -stop_after blast
