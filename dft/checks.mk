# =============================================================================
# checks.mk: STIL program and simulator checks of the scan patterns
# =============================================================================

DFT_OUT             ?= build/compact/dft
DFT_CHECK_DIR       ?= build/compact/dft_checks
DFT_CHECK_PATTERNS   = $(DFT_OUT)/patterns.txt
DFT_CHECK_SAMPLE     = $(DFT_OUT)/sample.txt
DFT_CHECK_SERIAL    ?= 2
DFT_CHECK_MINIMUM   ?= 1000
DFT_CHECK_CPUS      ?= 8 9 14
DFT_CHECK_CPU       := $(firstword $(DFT_CHECK_CPUS))
DFT_CHECK_TIMEOUT   ?= 1800
DFT_CHECK_LIBERTY   ?= $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DFT_CHECK_BENCH     := dft/scan_patterns_tb.sv
DFT_CHECK_TARGETS   := dft-stil dft-serial dft-parallel dft-force-probe dft-inject dft-bad-patterns dft-checks-ci dft-checks

.PHONY: $(DFT_CHECK_TARGETS)

# The checks read the netlist of the patterns, DFT_NETLIST, unless
# CHECK_NETLIST is given on the command line, and each compares its SHA-256
# with the one that the patterns file names. Every run holds a lock on its
# core, so that no more runs than DFT_CHECK_CPUS go at once.
$(DFT_CHECK_TARGETS): CHECK_NETLIST = $(DFT_NETLIST)
$(DFT_CHECK_TARGETS): CHECK_TIMEOUT = $(DFT_CHECK_TIMEOUT)
$(DFT_CHECK_TARGETS): CHECK_PINNED = flock $(DFT_CHECK_DIR)/cpu$$core.lock taskset -c $$core

dft-checks-ci: dft-stil dft-serial dft-bad-patterns

dft-checks: dft-stil dft-serial dft-parallel dft-inject dft-bad-patterns

# $(call dft-generate,COMMAND,PATTERNS,DIR,OPTIONS): testbench data into a
# new DIR
dft-generate = rm -rf $(3) && mkdir -p $(DFT_CHECK_DIR) && \
  python3 dft/testbench.py $(1) $(2) $(CHECK_NETLIST) $(3) --models $(CELL_MODELS) $(4)

# $(call dft-run,DIR,CHECK,DATA): one run of the pattern testbench, on the
# core in the shell variable core. The netlist must still be the one whose
# checksum the data were written for, since a layout run can replace it.
dft-run = if sha256sum --check --quiet $(3)/netlist.sha256; then \
    $(call netlist-sim,$(1),$(CHECK_NETLIST),scan_patterns_tb,$(DFT_CHECK_BENCH),+incdir+$(1) +check=$(2) +data=$(3)); \
  else echo "$$(echo $(2) | tr a-z A-Z) FAIL: the netlist changed after the testbench data in $(3) were written"; status=1; fi

# $(call dft-must-fail,LOG,WORD,REASON_FILE,CASE): a bad input must end in
# a FAIL verdict whose log matches the planted reason
dft-must-fail = \
  if [ $$status -eq 0 ]; then echo "$(2) check passed $(4)"; false; \
  elif grep -q '^$(2) FAIL' $(1) && grep -qE -f $(3) $(1); then \
    grep -E -f $(3) $(1) | head -n 3; echo "$(2) check failed on $(4), as it must"; \
  else tail -n 20 $(1); echo "$(2) check did not fail for the planted reason on $(4)"; false; fi

# =============================================================================
# STIL program
# =============================================================================

# The revision is in the file name and the header, so that a tester program
# of one revision cannot be taken for the other's.
dft-stil:
	@$(call need-netlist,STIL)
	@mkdir -p $(DFT_CHECK_DIR)/stil
	@python3 dft/stil.py $(DFT_CHECK_PATTERNS) $(DFT_CHECK_DIR)/stil/$(DESIGN_TOP)_$(DFT_REVISION).stil \
	  --netlist $(CHECK_NETLIST) --revision $(DFT_REVISION)

# =============================================================================
# Chain test and first patterns through the pins
# =============================================================================

dft-serial:
	@$(call need-netlist,SERIAL)
	@$(call dft-generate,serial,$(DFT_CHECK_PATTERNS),$(DFT_CHECK_DIR)/serial,--patterns $(DFT_CHECK_SERIAL))
	@core=$(DFT_CHECK_CPU); $(call dft-run,$(DFT_CHECK_DIR)/serial,serial,$(DFT_CHECK_DIR)/serial); \
	  grep '^SERIAL mismatch' $(DFT_CHECK_DIR)/serial/sim.log; \
	  $(call sim-verdict,$(DFT_CHECK_DIR)/serial/sim.log,SERIAL)

# =============================================================================
# Every pattern by parallel load and one capture
# =============================================================================

dft-parallel:
	@$(call need-netlist,PARALLEL)
	@$(call dft-generate,parallel,$(DFT_CHECK_PATTERNS),$(DFT_CHECK_DIR)/parallel,)
	@core=$(DFT_CHECK_CPU); $(call dft-run,$(DFT_CHECK_DIR)/parallel,parallel,$(DFT_CHECK_DIR)/parallel); \
	  grep '^PARALLEL mismatch' $(DFT_CHECK_DIR)/parallel/sim.log; \
	  $(call sim-verdict,$(DFT_CHECK_DIR)/parallel/sim.log,PARALLEL)

# =============================================================================
# Sampled faults forced into the netlist
# =============================================================================

# Branch faults rely on forces that stay inside their cell
dft-force-probe:
	@mkdir -p $(DFT_CHECK_DIR)
	@core=$(DFT_CHECK_CPU); $(call netlist-sim,$(DFT_CHECK_DIR)/force_probe,,force_probe_tb,dft/force_probe_tb.sv,); \
	  grep -E '^PROBE (finding|wrong)' $(DFT_CHECK_DIR)/force_probe/sim.log; \
	  $(call sim-verdict,$(DFT_CHECK_DIR)/force_probe/sim.log,PROBE)

# Each core takes one group of capture faults, then one of chain faults.
# The verdict counts the FAULT lines against the sample, so that a run
# that stopped early fails.
dft-inject: dft-force-probe
	@$(call need-netlist,INJECT)
	@$(call dft-generate,inject,$(DFT_CHECK_PATTERNS),$(DFT_CHECK_DIR)/inject,--sample $(DFT_CHECK_SAMPLE) --liberty $(DFT_CHECK_LIBERTY) \
	  --groups $(words $(DFT_CHECK_CPUS)) --minimum $(DFT_CHECK_MINIMUM)) > $(DFT_CHECK_DIR)/inject.log || \
	  { cat $(DFT_CHECK_DIR)/inject.log; false; }
	@cat $(DFT_CHECK_DIR)/inject.log
	@group=0; for core in $(DFT_CHECK_CPUS); do \
	  for kind in capture chain; do \
	    run=$(DFT_CHECK_DIR)/inject/$$kind$$group; \
	    if [ -d $$run ]; then $(call dft-run,$$run,inject,$(DFT_CHECK_DIR)/inject); echo $$status > $$run/status; fi; \
	  done & \
	  group=$$((group + 1)); \
	done; wait
	@runs=$(DFT_CHECK_DIR)/inject; failed=; \
	  for status in $$runs/*/status; do \
	    run=$$(dirname $$status); \
	    grep -q '^INJECT PASS' $$run/sim.log && [ "$$(cat $$status)" = 0 ] || failed="$$failed $$(basename $$run)"; \
	  done; \
	  total=$$(cat $$runs/faults.count); \
	  reported=$$(cat $$runs/*/sim.log | grep -c '^FAULT '); \
	  detected=$$(cat $$runs/*/sim.log | grep -c '^FAULT .*: DETECTED '); \
	  grep -h '^FAULT .*: NOT DETECTED' $$runs/*/sim.log; \
	  if [ -z "$$failed" ] && [ "$$reported" -eq "$$total" ] && [ "$$detected" -eq "$$total" ]; then \
	    echo "INJECT PASS: $$detected of $$total sampled faults make their pattern fail on $(CHECK_NETLIST)"; \
	  else \
	    echo "INJECT FAIL: $$detected of $$total sampled faults detected, $$reported reported, failed runs:$${failed:- none}"; \
	    false; \
	  fi

# =============================================================================
# Broken pattern files that every check must refuse
# =============================================================================

DFT_CHECK_BAD := $(DFT_CHECK_DIR)/bad

# The broken patterns files keep only the first two patterns and the tied
# fault runs pattern 0 alone, so that the runs stay short. A file that
# names another netlist's checksum, or none, must stop every check that
# reads it before any simulation.
dft-bad-patterns:
	@$(call need-netlist,BAD PATTERNS)
	@rm -rf $(DFT_CHECK_BAD) && mkdir -p $(DFT_CHECK_BAD)
	@for case in short-load unknown-line; do \
	  python3 dft/bad_patterns.py $$case $(DFT_CHECK_PATTERNS) $(DFT_CHECK_BAD)/$$case.txt > $(DFT_CHECK_BAD)/$$case.reason || exit 1; \
	  python3 dft/stil.py $(DFT_CHECK_BAD)/$$case.txt $(DFT_CHECK_BAD)/$$case.stil --netlist $(CHECK_NETLIST) \
	    --revision $(DFT_REVISION) > $(DFT_CHECK_BAD)/$$case.log; status=$$?; \
	  $(call dft-must-fail,$(DFT_CHECK_BAD)/$$case.log,STIL,$(DFT_CHECK_BAD)/$$case.reason,a patterns file with $$case) || exit 1; \
	done
	@for case in other-netlist no-checksum; do \
	  bad=$(DFT_CHECK_BAD)/$$case; \
	  python3 dft/bad_patterns.py $$case $(DFT_CHECK_PATTERNS) $$bad.txt --netlist $(CHECK_NETLIST) > $$bad.reason || exit 1; \
	  python3 dft/stil.py $$bad.txt $$bad.stil --netlist $(CHECK_NETLIST) --revision $(DFT_REVISION) > $$bad-stil.log; status=$$?; \
	  $(call dft-must-fail,$$bad-stil.log,STIL,$$bad.reason,a patterns file with $$case) || exit 1; \
	  $(call dft-generate,serial,$$bad.txt,$$bad-serial,) > $$bad-serial.log; status=$$?; \
	  $(call dft-must-fail,$$bad-serial.log,SERIAL,$$bad.reason,a patterns file with $$case) || exit 1; \
	  $(call dft-generate,parallel,$$bad.txt,$$bad-parallel,) > $$bad-parallel.log; status=$$?; \
	  $(call dft-must-fail,$$bad-parallel.log,PARALLEL,$$bad.reason,a patterns file with $$case) || exit 1; \
	  $(call dft-generate,inject,$$bad.txt,$$bad-inject,--sample $(DFT_CHECK_SAMPLE) --liberty $(DFT_CHECK_LIBERTY) \
	    --groups 1 --minimum 1) > $$bad-inject.log; status=$$?; \
	  $(call dft-must-fail,$$bad-inject.log,INJECT,$$bad.reason,a patterns file with $$case) || exit 1; \
	done
	@bad=$(DFT_CHECK_BAD)/other-sample; \
	  python3 dft/bad_patterns.py other-sample $(DFT_CHECK_SAMPLE) $$bad.txt --netlist $(CHECK_NETLIST) > $$bad.reason || exit 1; \
	  $(call dft-generate,inject,$(DFT_CHECK_PATTERNS),$$bad-inject,--sample $$bad.txt --liberty $(DFT_CHECK_LIBERTY) \
	    --groups 1 --minimum 1) > $$bad-inject.log; status=$$?; \
	  $(call dft-must-fail,$$bad-inject.log,INJECT,$$bad.reason,a fault sample of another netlist)
	@bad=$(DFT_CHECK_BAD)/changed-netlist; mkdir -p $$bad && cp $(CHECK_NETLIST) $$bad/netlist.v && \
	  python3 dft/testbench.py serial $(DFT_CHECK_PATTERNS) $$bad/netlist.v $$bad --models $(CELL_MODELS) > $$bad.log && \
	  echo '// changed' >> $$bad/netlist.v && echo "FAIL: the netlist changed after the testbench data in $$bad were written" > $$bad.reason || exit 1; \
	  core=$(DFT_CHECK_CPU); $(call dft-run,$$bad,serial,$$bad) > $$bad.log; \
	  $(call dft-must-fail,$$bad.log,SERIAL,$$bad.reason,a netlist changed after the testbench data were written)
	@python3 dft/bad_patterns.py flip-unload $(DFT_CHECK_PATTERNS) $(DFT_CHECK_BAD)/flip-unload.txt > $(DFT_CHECK_BAD)/flip-unload.reason
	@$(call dft-generate,parallel,$(DFT_CHECK_BAD)/flip-unload.txt,$(DFT_CHECK_BAD)/flip-unload,)
	@core=$(DFT_CHECK_CPU); $(call dft-run,$(DFT_CHECK_BAD)/flip-unload,parallel,$(DFT_CHECK_BAD)/flip-unload); \
	  $(call dft-must-fail,$(DFT_CHECK_BAD)/flip-unload/sim.log,PARALLEL,$(DFT_CHECK_BAD)/flip-unload.reason,an unload bit flipped)
	@python3 dft/bad_patterns.py exchange-chains $(DFT_CHECK_PATTERNS) $(DFT_CHECK_BAD)/exchange-chains.txt \
	  > $(DFT_CHECK_BAD)/exchange-chains.reason
	@$(call dft-generate,serial,$(DFT_CHECK_BAD)/exchange-chains.txt,$(DFT_CHECK_BAD)/exchange-chains,--patterns all)
	@core=$(DFT_CHECK_CPU); $(call dft-run,$(DFT_CHECK_BAD)/exchange-chains,serial,$(DFT_CHECK_BAD)/exchange-chains); \
	  $(call dft-must-fail,$(DFT_CHECK_BAD)/exchange-chains/sim.log,SERIAL,$(DFT_CHECK_BAD)/exchange-chains.reason,two chains exchanged)
	@python3 dft/bad_patterns.py tied-fault $(DFT_CHECK_PATTERNS) $(DFT_CHECK_BAD)/tied-fault.txt --netlist $(CHECK_NETLIST) \
	  > $(DFT_CHECK_BAD)/tied-fault.reason
	@$(call dft-generate,inject,$(DFT_CHECK_PATTERNS),$(DFT_CHECK_BAD)/tied-fault,--sample $(DFT_CHECK_BAD)/tied-fault.txt \
	  --liberty $(DFT_CHECK_LIBERTY) --groups 1 --minimum 1)
	@core=$(DFT_CHECK_CPU); $(call dft-run,$(DFT_CHECK_BAD)/tied-fault/capture0,inject,$(DFT_CHECK_BAD)/tied-fault); \
	  $(call dft-must-fail,$(DFT_CHECK_BAD)/tied-fault/capture0/sim.log,INJECT,$(DFT_CHECK_BAD)/tied-fault.reason,a fault that no pattern can detect)
