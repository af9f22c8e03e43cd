# =============================================================================
# dft.mk: stuck-at patterns and coverage of the compact die
# =============================================================================

DFT_REVISION  ?= A0
DFT_OUT       ?= build/compact/dft
DFT_NETLIST   ?= $(COMPACT_RESULTS)/6_final.v
DFT_BUILD     ?= build/dft-target
DFT_EXE       := $(DFT_BUILD)/release/dft
DFT_CPUS      ?= 0-7
DFT_THREADS   ?= 8
DFT_JOBS      ?= 8
DFT_SEED      ?= 1
DFT_COVERAGE  ?= 95.0
DFT_OPTIONS   ?= --random-blocks 16 --partitions 16 --jobs $(DFT_JOBS) --sample 1000
CARGO         ?= cargo

# Revision A1, a metal-only change of A0, in folders of its own
DFT_A1_NETLIST   ?= $(COMPACT_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/a1/6_final.v
DFT_A1_OUT       ?= build/compact/dft_a1
DFT_A1_CHECK_DIR ?= build/compact/dft_checks_a1
DFT_A1            = DFT_REVISION=A1 DFT_NETLIST=$(DFT_A1_NETLIST) DFT_OUT=$(DFT_A1_OUT) DFT_CHECK_DIR=$(DFT_A1_CHECK_DIR)

# Pattern generator from crates.io, pinned, built outside the checkout
GENERATOR_VERSION := 0.0.5
GENERATOR_ROOT    := build/generator
GENERATOR         := $(GENERATOR_ROOT)/bin/quaigh

DFT_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_LIBS := $(DFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(DFT_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach cell,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(DFT_KIT)/sg13g2_sram/lib/$(cell)_typ_1p20V_25C.lib)

# Test protocol: every domain on core_clk through the test clock muxes,
# BIST off, resets held inactive, four chains from scan_in to scan_out
DFT_PROTOCOL := --clock core_clk --scan-enable scan_en \
  --fixed test_mode=1 --fixed bist_en=0 --fixed smp_clk=0 --fixed ring_clk=0 \
  --reset rst_n --reset ring_rst_n --reset smp_rst_n \
  $(foreach k,0 1 2 3,--chain 'scan_in[$(k)]:scan_out[$(k)]')

DFT_RUN = taskset -c $(DFT_CPUS) $(DFT_EXE) atpg --netlist $(1) --revision $(DFT_REVISION) \
  $(foreach lib,$(DFT_LIBS),--liberty $(lib)) $(DFT_PROTOCOL) --seed $(DFT_SEED) --threads $(DFT_THREADS) --generator $(GENERATOR) --out $(2) $(3) \
  > $(2).log 2>&1 || { tail -20 $(2).log; false; }

.PHONY: dft-tool dft-generator dft-atpg dft-atpg-a1 dft-checks-a1 dft-coverage dft-ci dft-ci-netlist dft-ci-checks \
  bypass-sim bypass-sim-bad-input

dft-tool:
	@$(CARGO) build --quiet --release --locked --manifest-path dft/Cargo.toml --target-dir $(DFT_BUILD)

dft-generator:
	@test -x $(GENERATOR) || $(CARGO) install --quiet quaigh --version $(GENERATOR_VERSION) --locked --root $(GENERATOR_ROOT)
	@$(GENERATOR) --version | grep -qx 'quaigh $(GENERATOR_VERSION)' || { echo "dft-generator: not quaigh $(GENERATOR_VERSION)"; false; }

# =============================================================================
# Patterns of the routed compact die
# =============================================================================

# Chain test, random patterns with fault dropping, the generator on the
# cones that they leave, reverse-order compaction. The run takes about ten
# minutes on eight cores and repeats exactly at a fixed thread count.
dft-atpg: dft-tool dft-generator
	@test -f $(DFT_NETLIST) || { echo "dft-atpg: $(DFT_NETLIST) is missing (make compact for A0, make a1 for A1)"; false; }
	@rm -rf $(DFT_OUT) && mkdir -p $(DFT_OUT)
	@$(call DFT_RUN,$(DFT_NETLIST),$(DFT_OUT),$(DFT_OPTIONS))
	@$(MAKE) --no-print-directory dft-coverage

dft-atpg-a1:
	@$(MAKE) --no-print-directory dft-atpg $(DFT_A1)

dft-checks-a1:
	@$(MAKE) --no-print-directory dft-checks $(DFT_A1)

# Fails below the coverage target or on a summary without the figure
dft-coverage:
	@coverage=$$(awk '$$1 == "test_coverage" { print $$2 }' $(DFT_OUT)/summary.txt); \
	test -n "$$coverage" || { echo "dft-coverage: no test coverage in $(DFT_OUT)/summary.txt"; false; }; \
	sed -n '/^class/,/^patterns/p' $(DFT_OUT)/coverage.rpt; \
	if awk -v c=$$coverage -v t=$(DFT_COVERAGE) 'BEGIN { exit !(c >= t) }'; then \
	  echo "dft-coverage: stuck-at test coverage $$coverage% (target $(DFT_COVERAGE)%)"; \
	else echo "dft-coverage: FAIL: stuck-at test coverage $$coverage% is below $(DFT_COVERAGE)%"; false; fi

# =============================================================================
# Checks on every landing
# =============================================================================

# The placed netlist of the CI flow, with one cone partition, a fixed seed,
# a sample of the chain faults and a pattern cap, so that it takes minutes.
DFT_CI_OUT       ?= build/compact/dft_ci
DFT_CI_CHECK_DIR ?= build/compact/dft_ci_checks
DFT_CI_NETLIST   ?= build/compact/dft_ci_netlist.v
DFT_CI_PLACED    ?= $(COMPACT_RESULTS)/3_3_place_gp.odb

dft-ci-netlist:
	@test -f $(DFT_CI_PLACED) || { echo "dft-ci-netlist: no placed compact die (make compact-ci)"; false; }
	@NETLIST_DB=$(DFT_CI_PLACED) NETLIST_OUT=$(DFT_CI_NETLIST) \
	  $(call run-layout-script,flow/write_netlist.tcl,$(DFT_CI_NETLIST:.v=.log))

dft-ci: dft-tool dft-generator dft-ci-netlist
	@rm -rf $(DFT_CI_OUT) && mkdir -p $(DFT_CI_OUT)
	@$(call DFT_RUN,$(DFT_CI_NETLIST),$(DFT_CI_OUT),--random-blocks 2 --chain-sample 2048 --partitions 1 --jobs 1 \
	  --generator-sample 100 --pattern-cap 24 --sample 50)
	@grep -E "^(chains|chain test|compaction)" $(DFT_CI_OUT).log

# STIL, two serial patterns and the broken pattern files on the CI build
dft-ci-checks: dft-ci
	@$(MAKE) --no-print-directory dft-checks-ci DFT_OUT=$(DFT_CI_OUT) DFT_NETLIST=$(DFT_CI_NETLIST) DFT_CHECK_DIR=$(DFT_CI_CHECK_DIR)

# =============================================================================
# Memory bypass in test mode, on the RTL
# =============================================================================

# The design bench never sets test_mode, so this run checks each port's read
# data against its bypass register there; a copy whose bypass drives the
# inverted register must fail it.
BYPASS_SIM_DIR := build/compact/bypass_sim

bypass-sim: compact-source
	@$(call netlist-sim,$(BYPASS_SIM_DIR),$(COMPACT_RTL),bypass_tb,tests/bypass_tb.sv,); \
	  $(call sim-verdict,$(BYPASS_SIM_DIR)/sim.log,BYPASS)

bypass-sim-bad-input: compact-source
	@rm -rf $(BYPASS_SIM_DIR)_bad && mkdir -p $(BYPASS_SIM_DIR)_bad
	@sed 's/assign rdata = test_mode ? bypass : macro_rdata;/assign rdata = test_mode ? ~bypass : macro_rdata;/' \
	  $(COMPACT_SOURCE)/rtl/sram_bypass.sv > $(BYPASS_SIM_DIR)_bad/sram_bypass.sv
	@! cmp -s $(COMPACT_SOURCE)/rtl/sram_bypass.sv $(BYPASS_SIM_DIR)_bad/sram_bypass.sv || \
	  { echo "bypass-sim-bad-input: the read data mux was not found"; false; }
	@$(call netlist-sim,$(BYPASS_SIM_DIR)_bad,$(filter-out %/sram_bypass.sv,$(COMPACT_RTL)) $(BYPASS_SIM_DIR)_bad/sram_bypass.sv,bypass_tb,tests/bypass_tb.sv,); \
	  $(call sim-must-fail,$(BYPASS_SIM_DIR)_bad/sim.log,BYPASS,^BYPASS FAIL: .* read data,an inverted bypass register)
