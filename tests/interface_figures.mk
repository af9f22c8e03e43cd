# =============================================================================
# interface_figures.mk: latencies and memory test length at the pins
# =============================================================================

FIGURES_DIR     := build/interface_figures
FIGURES_BENCH   := tests/interface_figures_tb.sv
FIGURES_DESIGN  ?= flow/b2/design_b2.json
FIGURES_OFFSETS := 23.0 61.7 3.3 88.1

.PHONY: interface-figures

# One run for each ring clock offset against the core clock, on B2's RTL.
# Each prints the sample and output latency of every record, the edge of
# bist_done after each start, and the first sample counted after each
# order of the resets. A run passes on FIGURES PASS alone.
interface-figures: b2-source
	@sources=$$(jq -r '.files[]' $(FIGURES_DESIGN)) && test -n "$$sources" || \
	  { echo "FIGURES FAIL: no RTL files in $(FIGURES_DESIGN)"; exit 1; }; \
	failed=0; \
	for offset in $(FIGURES_OFFSETS); do \
	  dir=$(FIGURES_DIR)/ring_$$offset; \
	  $(call netlist-sim,$$dir,$$sources,interface_figures_tb,$(FIGURES_BENCH),+ring_offset=$$offset); \
	  echo "ring offset $$offset ns:"; \
	  grep -E '^(sample latency|output latency|SAMPLES_DROPPED|meas_clk runt|FIGURES)' $$dir/sim.log | sed 's/^/  /'; \
	  grep -E 'bist_done at core edge|first sample' $$dir/sim.log | sed -E 's/^\[[0-9. ns]*\] //' | sort | uniq -c | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^FIGURES PASS' $$dir/sim.log; then \
	    grep -E 'ERROR' $$dir/sim.log | sed -E 's/^\[[0-9. ns]*\] //' | sort | uniq -c | sed 's/^/  /'; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FIGURES PASS at every offset"; else echo "FIGURES FAIL"; false; fi

# Bad input: B2's copy whose meas_clk divider ignores the unit reset and
# starts from 0, so meas_clk runs on through the memory test hold. The run
# must fail on the hold checks alone.
FIGURES_BAD_SOURCE := $(FIGURES_DIR)/bad_src

.PHONY: interface-figures-bad-input

interface-figures-bad-input: b2-source
	@rm -rf $(FIGURES_BAD_SOURCE) && cp -r $(B2_SOURCE) $(FIGURES_BAD_SOURCE)
	@sed -i '/^  always_ff @(posedge free_clk or negedge rst_n) begin/,/^  end/ s/^    if (!rst_n)$$/    if (1'"'"'b0)/' \
	  $(FIGURES_BAD_SOURCE)/rtl/meas_output.sv
	@sed -i "s/^  logic \[2:0\] divider;$$/  logic [2:0] divider = '0;/" $(FIGURES_BAD_SOURCE)/rtl/meas_output.sv
	@grep -q "^    if (1'b0)$$" $(FIGURES_BAD_SOURCE)/rtl/meas_output.sv && \
	  grep -q "^  logic \[2:0\] divider = '0;$$" $(FIGURES_BAD_SOURCE)/rtl/meas_output.sv || \
	  { echo "interface-figures-bad-input: the fault was not inserted"; false; }
	@sources=$$(jq -r '.files[]' $(FIGURES_DESIGN) | sed 's#^$(B2_SOURCE)/#$(FIGURES_BAD_SOURCE)/#'); \
	  dir=$(FIGURES_DIR)/bad; \
	  $(call netlist-sim,$$dir,$$sources,interface_figures_tb,$(FIGURES_BENCH),+ring_offset=23.0); \
	  if grep 'ERROR' $$dir/sim.log | grep -v 'meas_clk rose during the memory test hold\|meas_clk or meas_valid'; then \
	    echo "FIGURES failed on the free-running divider for another reason"; false; \
	  elif grep -q '^FIGURES FAIL' $$dir/sim.log && grep -q 'ERROR meas_clk rose during the memory test hold' $$dir/sim.log; then \
	    grep -m 2 'ERROR' $$dir/sim.log; echo "FIGURES failed on the free-running divider, as it must"; \
	  else tail -n 5 $$dir/sim.log; echo "FIGURES did not fail on the free-running divider"; false; fi
