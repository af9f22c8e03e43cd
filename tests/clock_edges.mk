# =============================================================================
# clock_edges.mk: gated clock edges of C0 against the reference model
# =============================================================================

EDGES_DIR   := build/c0_edges
EDGES_BENCH := tests/clock_edges.sv
EDGES_RUNS  := track idle reset_core park held
EDGES_SKIP  := +edges_skip=accumulate,middle,track,read,seen
C0_BENCH     = $(shell jq -r '.bench.files[]' $(C0_DESIGN))
B0_BENCH     = $(shell jq -r '.bench.files[]' $(B0_DESIGN))

# Testbench arguments of each run. The sample FIFO cannot overrun while the
# core clock runs at its rate, so the held run stops that clock for 1 us
# just after the idle run's release, and the sample side drops samples.
EDGES_ARGS_track      := +test=track
EDGES_ARGS_idle       := +test=idle
EDGES_ARGS_reset_core := +test=reset_core
EDGES_ARGS_park       := +test=park
EDGES_ARGS_held       := +test=idle +edges_hold_core=1000

.PHONY: c0-edges c0-edges-bad-input b0-edges

# $(call edges-run,DIR,RTL,BENCH,ARGUMENTS): one testbench run with the
# edge counts beside it
edges-run = $(call netlist-sim,$(1),$(2),brubru_tb,$(3) $(EDGES_BENCH),$(4)); \
  grep -E '^\[.*\] (accumulate_clk|middle_clk|engine_clk|track_clk|read_clk|seen_clk|core_clk held)|^EDGES SKIP' $(1)/sim.log

# $(call edges-runs,DIR,RTL,BENCH,ARGUMENTS,NAME): every run of EDGES_RUNS
edges-runs = failed=; \
  $(foreach run,$(EDGES_RUNS), \
    echo "$(5), $(run) ($(EDGES_ARGS_$(run))):"; \
    $(call edges-run,$(1)/$(run),$(2),$(3),$(EDGES_ARGS_$(run)) $(4)); \
    $(call sim-verdict,$(1)/$(run)/sim.log,EDGES) || failed="$$failed $(run)";) \
  if [ -n "$$failed" ]; then echo "EDGES FAIL on $(5):$$failed (logs in $(1))"; false; \
  else echo "EDGES PASS on $(5): $(EDGES_RUNS)"; fi

c0-edges: c0-source
	@$(call edges-runs,$(EDGES_DIR)/c0,$(C0_RTL),$(C0_BENCH),,C0's RTL)

# B0 has none of the accumulate, middle, track, read and seen gates, so its
# runs skip them, and a run that is not told to must fail on each of them.
b0-edges: c0-source
	@$(call edges-runs,$(EDGES_DIR)/b0,$(B0_RTL),$(B0_BENCH),$(EDGES_SKIP),B0's RTL)
	@$(call edges-run,$(EDGES_DIR)/b0_unskipped,$(B0_RTL),$(B0_BENCH),$(EDGES_ARGS_idle)); \
	  $(call sim-must-fail,$(EDGES_DIR)/b0_unskipped/sim.log,EDGES,^EDGES FAIL: accumulate_clk\[0\] no clock gate,B0's RTL without +edges_skip) && \
	  $(call sim-must-fail,$(EDGES_DIR)/b0_unskipped/sim.log,EDGES,^EDGES FAIL: track_clk no clock gate,B0's RTL without +edges_skip for track_clk) && \
	  $(call sim-must-fail,$(EDGES_DIR)/b0_unskipped/sim.log,EDGES,^EDGES FAIL: read_clk no clock gate,B0's RTL without +edges_skip for read_clk) && \
	  $(call sim-must-fail,$(EDGES_DIR)/b0_unskipped/sim.log,EDGES,^EDGES FAIL: seen_clk no clock gate,B0's RTL without +edges_skip for seen_clk)

# =============================================================================
# Bad inputs: C0's sources with one line changed
# =============================================================================

# $(call edges-copy,NAME,FILE,SED,TEXT): C0's sources in EDGES_DIR/NAME/src
# with one line of FILE changed by SED, which must then hold TEXT
edges-copy = rm -rf $(EDGES_DIR)/$(1) && mkdir -p $(EDGES_DIR)/$(1) && cp -r $(C0_SOURCE) $(EDGES_DIR)/$(1)/src && \
  sed -i "$(3)" $(EDGES_DIR)/$(1)/src/$(2) && \
  changed=$$(diff $(C0_SOURCE)/$(2) $(EDGES_DIR)/$(1)/src/$(2) | grep -c '^>'); \
  if [ "$$changed" -ne 1 ] || ! grep -qF "$(4)" $(EDGES_DIR)/$(1)/src/$(2); then \
    echo "EDGES FAIL: the change to $(2) in $(EDGES_DIR)/$(1) did not land ($$changed lines changed)"; exit 1; fi; \
  echo "$(1): $(2) line $$(grep -nF "$(4)" $(EDGES_DIR)/$(1)/src/$(2) | cut -d: -f1) changed"

# $(call edges-bad,NAME,RUN,PATTERN,CASE): one run on a copy, which must fail
edges-bad = $(call edges-run,$(EDGES_DIR)/$(1)/$(2),$(subst $(C0_SOURCE)/,$(EDGES_DIR)/$(1)/src/,$(C0_RTL)), \
    $(subst $(C0_SOURCE)/,$(EDGES_DIR)/$(1)/src/,$(C0_BENCH)),$(EDGES_ARGS_$(2))); \
  $(call sim-must-fail,$(EDGES_DIR)/$(1)/$(2)/sim.log,EDGES,$(3),$(4) in run $(2))

EDGES_ACCUMULATE_SED := /u_accumulate_gate (/,/);/ s/\.enable *(.*),$$/.enable      (1'b1),/
EDGES_MIDDLE_SED     := /u_middle_gate (/,/);/ s/\.enable *(.*),$$/.enable      (1'b1),/
EDGES_ARBITER_SED    := 109s/(|dump_request)/(|(dump_request | (CHANNELS'(1) << 4)))/
EDGES_TRACK_SED      := /u_track_gate (/,/);/ s/\.enable *(.*),$$/.enable      (1'b1),/
EDGES_READ_SED       := /u_read_gate (/,/);/ s/\.enable *(.*),$$/.enable      (1'b1),/
# The seen gate's enable spans two lines, so its case changes the first and
# keeps the reset term on the second.
EDGES_SEEN_SED       := /u_seen_gate (/,/);/ s/\.enable *(.*|$$/.enable      (1'b1 |/
EDGES_SEEN_TEXT      := .enable      (1'b1 |

# One term taken out of an enable
EDGES_NO_FIFO_SED     := /u_track_gate (/,/);/ s/ | fifo_busy//
EDGES_NO_FIFO_TEXT    := ((|lane_active) | arbiter_busy | engine_busy | output_busy)
EDGES_NO_OUTPUT_SED   := /u_track_gate (/,/);/ s/ | output_busy//
EDGES_NO_OUTPUT_TEXT  := ((|lane_active) | arbiter_busy | engine_busy | fifo_busy)
EDGES_NO_DROP_SED     := /u_seen_gate (/,/);/ s/ | (drop_synced != drop_seen) | (drop_seen != drop_last)//
EDGES_NO_DROP_TEXT    := .enable      (((write_synced != write_seen)) |
EDGES_RECORD_MISSED   := ^EDGES FAIL: track_clk stopped with a record on its way out

# The accumulate gate acts only while a lane runs, so its case runs the
# tracking run. Lane 4's request held in the arbiter's busy term must fail
# the idle rule, and the tracking run's count as well. The track gate open
# must fail both rules too, and the read and seen gates open the idle run.
# Without its FIFO term the track gate closes on a record that was taken
# while the output was idle, which the park run brings about, and without
# its output term on a record's last word. The seen gate without its drop
# terms misses the drops of the held run.
#
# The track gate's arbiter and engine terms have no case, because no run
# can tell them apart from the lane term. A dump holds its lane's request
# until the grant, and the lane counts it as outstanding from the grant
# until its reload lands in the cycle of stage 8, so the arbiter and every
# engine stage are busy only while some lane is active. The engine's
# start pulse follows the start cycle, when the lane is already running.
c0-edges-bad-input: c0-source
	@$(call edges-copy,accumulate_open,rtl/lane.sv,$(EDGES_ACCUMULATE_SED),.enable      (1'b1))
	@$(call edges-bad,accumulate_open,track,^EDGES FAIL: accumulate_clk\[[0-9]+\] [0-9]+ [0-9]+,the accumulate gate open)
	@$(call edges-copy,middle_open,rtl/timebase.sv,$(EDGES_MIDDLE_SED),.enable      (1'b1))
	@$(call edges-bad,middle_open,idle,^EDGES FAIL: middle_clk [0-9]+ [0-9]+,the middle gate open)
	@$(call edges-copy,arbiter_busy,rtl/dump_arbiter.sv,$(EDGES_ARBITER_SED),(|(dump_request | (CHANNELS'(1) << 4))))
	@$(call edges-bad,arbiter_busy,idle,^EDGES FAIL: engine_clk [0-9]+ [0-9]+,lane 4's request held in the busy term)
	@$(call edges-bad,arbiter_busy,track,^EDGES FAIL: engine_clk [0-9]+ [0-9]+,lane 4's request held in the busy term)
	@$(call edges-copy,track_open,rtl/brubru_core.sv,$(EDGES_TRACK_SED),.enable      (1'b1))
	@$(call edges-bad,track_open,idle,^EDGES FAIL: track_clk [0-9]+ [0-9]+,the track gate open)
	@$(call edges-bad,track_open,track,^EDGES FAIL: track_clk [0-9]+ [0-9]+,the track gate open)
	@$(call edges-copy,read_open,rtl/smp_fifo.sv,$(EDGES_READ_SED),.enable      (1'b1))
	@$(call edges-bad,read_open,idle,^EDGES FAIL: read_clk [0-9]+ [0-9]+,the read gate open)
	@$(call edges-copy,seen_open,rtl/smp_fifo.sv,$(EDGES_SEEN_SED),$(EDGES_SEEN_TEXT))
	@$(call edges-bad,seen_open,idle,^EDGES FAIL: seen_clk [0-9]+ [0-9]+,the seen gate open)
	@$(call edges-copy,track_no_fifo,rtl/brubru_core.sv,$(EDGES_NO_FIFO_SED),$(EDGES_NO_FIFO_TEXT))
	@$(call edges-bad,track_no_fifo,park,$(EDGES_RECORD_MISSED),the track gate without its FIFO term)
	@$(call edges-copy,track_no_output,rtl/brubru_core.sv,$(EDGES_NO_OUTPUT_SED),$(EDGES_NO_OUTPUT_TEXT))
	@$(call edges-bad,track_no_output,park,$(EDGES_RECORD_MISSED),the track gate without its output term)
	@$(call edges-copy,seen_no_drop,rtl/smp_fifo.sv,$(EDGES_NO_DROP_SED),$(EDGES_NO_DROP_TEXT))
	@$(call edges-bad,seen_no_drop,held,^EDGES FAIL: seen_clk [0-9]+ [0-9]+,the seen gate without its drop terms)
