# ============================================================================
# ci.mk: the checks that run on every landing
# ============================================================================

CI_HOME    := build/ci
CI_THREADS ?= 8

# Each step leaves STEP.pass or STEP.fail and its log in $(CI_HOME), so that
# one failing step does not hide the others.
ci_step = mkdir -p $(CI_HOME); rm -f $(CI_HOME)/$(1).pass $(CI_HOME)/$(1).fail; \
	if ( $(2) ) > $(CI_HOME)/$(1).log 2>&1; \
	then touch $(CI_HOME)/$(1).pass; echo "ci: $(1) passed"; \
	else touch $(CI_HOME)/$(1).fail; echo "ci: $(1) FAILED, see $(CI_HOME)/$(1).log"; tail -30 $(CI_HOME)/$(1).log; fi

CI_STEPS := function revisions partitions model xprop tile-placement tile-early seq-early top-early

.PHONY: ci ci-clean $(addprefix ci-,$(CI_STEPS))
# The flow steps run in a make of their own without parallel jobs, because
# the ORFS makefile is not safe under -j.
ci: ci-clean
	$(MAKE) --no-print-directory -j1 ci-placed & \
	$(MAKE) --no-print-directory -j4 ci-function ci-revisions ci-partitions ci-model ci-xprop; \
	wait
	@passed=$$(ls $(CI_HOME)/*.pass 2>/dev/null | wc -l); \
	failed=$$(ls $(CI_HOME)/*.fail 2>/dev/null | wc -l); \
	missing=0; for step in $(CI_STEPS); do \
	  test -e $(CI_HOME)/$$step.pass -o -e $(CI_HOME)/$$step.fail || { echo "ci: $$step did not run"; missing=$$((missing + 1)); }; \
	done; \
	failed=$$((failed + missing)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-clean:
	rm -rf $(CI_HOME)

# ----------------------------------------------------------------------------
# Function: bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------

# Commas would split the arguments of call, so the commands are variables.
CI_FUNCTION   = signoff run signoff/mem_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_HOME)/signoff_function
CI_PARTITIONS = signoff run signoff/mem_tile.toml --only lock,design --out $(CI_HOME)/signoff_tile && \
	signoff run signoff/mem_seq.toml --only lock,design --out $(CI_HOME)/signoff_seq

ci-function:
	@$(call ci_step,function,$(CI_FUNCTION))

ci-partitions:
	@$(call ci_step,partitions,$(CI_PARTITIONS))

# The benches of both revisions, each on its patched copy of the RTL
ci-revisions:
	@$(call ci_step,revisions,$(MAKE) --no-print-directory -j1 gather_base-bench uncorr_flag-bench ECO_THREADS=2)

ci-model:
	@$(call ci_step,model,rm -rf $(CI_HOME)/model && verilator --binary --timing -Wno-fatal -Mdir $(CI_HOME)/model --top-module model_test model/mem_slice_model.sv model/model_test.sv && $(CI_HOME)/model/Vmodel_test)

ci-xprop:
	@$(call ci_step,xprop,$(MAKE) --no-print-directory check-xprop CHECK_HOME=$(CI_HOME)/checks)

# ----------------------------------------------------------------------------
# Flow: mem_tile through global placement, early sign-off of every level
# ----------------------------------------------------------------------------

CI_TILE_GPL := build/mem_tile/ci/results/asap7/mem_tile/base/3_3_place_gp.odb
CI_SEQ_SYNTH := build/mem_seq/ci/results/asap7/mem_seq/base/1_2_yosys.v

.PHONY: ci-placed
ci-placed:
	@$(call ci_step,tile-placement,$(MAKE) --no-print-directory mem_tile-gpl-check CI_THREADS=$(CI_THREADS))
	@$(call ci_step,tile-early,test -e $(CI_TILE_GPL) && signoff run signoff/mem_tile.toml --early $(CI_TILE_GPL) -j 4 --out $(CI_HOME)/signoff_tile_early)
	@$(call ci_step,seq-early,rm -rf build/mem_seq/ci && $(call orfs,mem_seq,build/mem_seq/ci,$(CI_THREADS)) synth && signoff run signoff/mem_seq.toml --early $(CI_SEQ_SYNTH) -j 4 --out $(CI_HOME)/signoff_seq_early)
	@$(call ci_step,top-early,$(MAKE) --no-print-directory mem_slice-ci-early CI_HOME=$(CI_HOME))

# ----------------------------------------------------------------------------
# Top: views from the partitions' CI floorplans, synthesis, early sign-off
# ----------------------------------------------------------------------------

# CI stops the partitions early, so the top's views come from their
# floorplans. They carry the ports and pin places but no placed timing, which
# is enough for the early run on the top's netlist.
CI_TOP_SYNTH := build/mem_slice/results/asap7/mem_slice/base/1_2_yosys.v

.PHONY: mem_slice-ci-early
mem_slice-ci-early:
	$(call orfs,mem_seq,build/mem_seq/ci,$(CI_THREADS)) floorplan
	$(MAKE) --no-print-directory mem_slice-abstracts ABSTRACT_SOURCE=2_floorplan \
	  ABSTRACT_HOME_mem_tile=$(CURDIR)/build/mem_tile/ci ABSTRACT_HOME_mem_seq=$(CURDIR)/build/mem_seq/ci
	$(MAKE) --no-print-directory mem_slice-synth
	signoff run signoff/mem_slice.toml --early $(CI_TOP_SYNTH) -j 4 --out $(CI_HOME)/signoff_top_early
