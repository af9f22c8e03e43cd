# =============================================================================
# config.mk: layout flow settings for the brubru chip
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# =============================================================================
# Design and corners
# =============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = brubru
export DESIGN_NICKNAME = brubru
export SDC_FILE        = $(PROJECT_DIR)/build/flow/brubru_layout.sdc
export LAYOUT_SDC      = $(SDC_FILE)
export NUM_CORES       = 8

export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS += $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS      += $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)
export ADDITIONAL_GDS       += $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/gds/$(cell).gds)

# Pads go only where the pad script puts them; the scan swap adds scan flops.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_sdf*
export DONT_BUFFER_PORTS = 1

# =============================================================================
# Floorplan
# =============================================================================

# Frozen at RTL freeze from the netlist's 52% side (doc/spec.rst 8.4).
export BRUBRU_CORE_SIDE ?= 1621.62

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/layers.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pads.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place.tcl

# =============================================================================
# Clock tree
# =============================================================================

# Liberty's fanout limit of 8 binds the tree too. The tree builder spends
# skew on timing unless a limit bounds it; the skew target is 0.6 ns.
# No buffer distance is given, because the tree builder's own spacing on
# these metals reaches the lane-array center in two stages, where a 100 um
# limit stacked 16 inverters on the trunk.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_gates.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl

# Hold into the SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna.tcl

# Decap cells break Metal1 rules, so only fill cells close the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
