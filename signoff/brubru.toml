# =============================================================================
# brubru.toml: sign-off configuration of the chip
# =============================================================================

include = "signoff/brubru.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/brubru.v"
def   = "build/flow/orfs/results/ihp-sg13g2/brubru/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/brubru/base/6_final.gds"

# =============================================================================
# Corners: the pad cells' views beside the kit's cells
# =============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/clocks_func.sdc", "constraints/ports_func.sdc", "constraints/async_inputs.sdc",
        "constraints/crossings.sdc", "constraints/mode_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/clocks_func.sdc", "constraints/ports_func.sdc", "constraints/async_inputs.sdc",
        "constraints/crossings.sdc", "constraints/mode_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clocks_shift.sdc", "constraints/ports_shift.sdc", "constraints/async_inputs.sdc",
        "constraints/mode_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/clocks_capture.sdc", "constraints/ports_capture.sdc", "constraints/async_inputs.sdc",
        "constraints/mode_capture.sdc"]

# =============================================================================
# Board: drivers and loads, test budgets
# =============================================================================

# The board drives every input through a strong buffer; 2 pF is taken for
# every pin whose load the specification leaves open.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_8"
load_ff = 2000

[[timing.port]]
name    = "meas_*"
load_ff = 10000

# The tester's own budgets for shift, 10 ns in and out of the 40 ns cycle
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In capture the tester holds every input steady around the capture edge.
[[timing.port]]
name     = "*"
modes    = ["capture"]
input_ns = [0.0, 0.0]

[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
uncertainty_ns = [0.05, 0.225]

# =============================================================================
# Scan, added by layout
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after the first global placement"

# =============================================================================
# Power: the workload run is the power virus
# =============================================================================

[power]
workload = "test=workload"


# =============================================================================
# Views: the kit's cells, pads and bond pads
# =============================================================================

# The pad ring's I/O cells and bond pads are part of the layout, so their
# views stand beside the standard cells' in every check that reads it.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
