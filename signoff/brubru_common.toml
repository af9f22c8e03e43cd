# =============================================================================
# brubru_common.toml: corners, modes, ports, crossings and decks of the chip
# =============================================================================

# Both sign-off configurations, release 1.0 and its ECO, include this file.
# It holds what does not follow from a build: design files, layout paths,
# the faulty-memory bench and power settings stay in each configuration.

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
# Views: the kit's cells, pads and bond pads
# =============================================================================

# The pad ring's I/O cells and bond pads are part of the layout, so their
# views stand beside the standard cells' in every check that reads it.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# =============================================================================
# Structure: lockup latches between chains' clock domains
# =============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch holds scan data for half a cycle where a chain passes from one clock domain's flops to another's"

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["tp_in"]
to     = ["u_core.u_timebase.u_tp_sync.stage1"]
reason = "the time pulse is an outside pin with no clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smp_fifo.write_gray", "u_core.u_smp_fifo.read_gray", "u_core.u_smp_fifo.drop_toggle",
          "u_core.u_ring_port.command_request", "u_core.u_reg_file.command_ack", "u_core.u_reg_file.irq_level",
          "u_core.u_mem_bist.bist_hold"]
reason = "Gray pointers of the sample FIFO, the drop toggle, the ring request and acknowledge toggles, and the interrupt and BIST levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each reset pin is asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_core_reset.u_sync.stage2", "u_core.u_smp_reset.u_sync.stage2", "u_core.u_ring_reset.u_sync.stage2",
          "u_core.u_reg_file.core_ready"]
modes  = ["func", "bist"]
reason = "a domain that reacts to another's reset takes it through its own synchronizer for assertion and release"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_smp_fifo.g_entry[*].stored"]
to     = ["u_core.u_smp_fifo.sample_i", "u_core.u_smp_fifo.sample_q"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_port.command_write", "u_core.u_ring_port.command_addr", "u_core.u_ring_port.command_data"]
reason = "the command words are held while the request toggles and are taken once the synchronized request is seen; the request toggles only out of a ring reset, after an accepted frame has loaded them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_file.response_data", "u_core.u_reg_file.response_status"]
to     = ["u_core.u_ring_port.segment"]
reason = "the response is loaded in the execute and respond cycles of an access and held while the acknowledge toggles, and the ring loads it once the synchronized acknowledge is seen; in releases 1.0 and 1.1 and revisions A0, A1 and B0 a core reset or BIST hold also reloads it in every core cycle, so an access that such a reset overtakes after the acknowledge is answered from reset values (doc/spec.rst 19.1), which revisions B1 and C0 mend"

[[crossing]]
scheme = "other"
from   = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes  = ["capture", "shift"]
reason = "in test mode every reset comes straight from its pin through the bypass mux, and the tester holds it steady around each capture"

[[crossing]]
scheme = "other"
from   = ["smp_i*", "smp_q*", "ring_sdi", "ring_frame"]
modes  = ["capture"]
reason = "in capture the tester sets these inputs during shift and holds them steady around the capture edge"

# =============================================================================
# Pad pins toward the board
# =============================================================================

[[timing.macro_pin]]
name   = ["g_meas_data[*].u_pad/pad", "u_pad_meas_valid/pad", "u_pad_meas_clk/pad"]
reason = "the 10 pF board load of the measurement bus lies beyond the output pads' Liberty limit of 2.6 pF but within their tables"

[[timing.macro_pin]]
name   = ["g_scan_out[*].u_pad/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_ring_sdo/pad", "u_pad_irq/pad"]
reason = "a 2 pF board trace gives the 4 mA pads an edge slower than their 1.2 ns Liberty limit, within their tables; the ring, test and BIST pins run at 25 MHz or slower"

# =============================================================================
# Decks
# =============================================================================

# Over 10,000 cells the extra rules run on one core for over an hour; a
# release leaves them out as well.
[decks]
extra_rules = false
