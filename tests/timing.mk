# ============================================================================
# timing.mk: flat timing and clock skew across the hierarchy
# ============================================================================

FLAT_HOME    ?= build/checks/flat
FLAT_THREADS ?= 4
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF

# Final netlist and parasitics of every level. Any of them can point at
# other files, for example FLAT_TILE_SPEF=FILE.
flat_final = $(call final_results,$(1))/6_final.$(2)

FLAT_TOP_NETLIST  ?= $(call flat_final,mem_slice,v)
FLAT_TILE_NETLIST ?= $(call flat_final,mem_tile,v)
FLAT_SEQ_NETLIST  ?= $(call flat_final,mem_seq,v)
FLAT_TOP_SPEF     ?= $(call flat_final,mem_slice,spef)
FLAT_TILE_SPEF    ?= $(call flat_final,mem_tile,spef)
FLAT_SEQ_SPEF     ?= $(call flat_final,mem_seq,spef)

FLAT_NETLISTS   = $(FLAT_TILE_NETLIST) $(FLAT_SEQ_NETLIST) $(FLAT_TOP_NETLIST)
FLAT_SPEFS      = $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) $(FLAT_SEQ_SPEF)
FLAT_PARASITICS = $(FLAT_HOME)/mem_slice.spef

# Constraints of each mode. FLAT_SDC_EXTRA=FILES is read after them.
FLAT_SDC_func  := constraints/mem_slice.sdc
FLAT_SDC_shift := constraints/mem_slice_shift.sdc
FLAT_SDC_EXTRA ?=

# One sta session: $(call flat_session,STEP,CORNER,MODE,SDC FILES)
flat_session = FLAT_STEP=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_SDC="$(4)" \
	FLAT_HOME=$(FLAT_HOME) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEFS="$(FLAT_TILE_SPEF) $(FLAT_SEQ_SPEF)" \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# Each session's log keeps everything, the terminal gets its verdicts.
flat_run = $(call flat_session,$(1),$(2),$(3),$(4)) > $(5) 2>&1 || failed=1; \
	grep -E "^(parasitics|flat timing|flat|crossing|skew|skew case|check):|^Error" $(5) || tail -20 $(5);

.PHONY: check-flat-timing check-skew flat-ports flat-inputs FORCE

# ----------------------------------------------------------------------------
# Inputs and joined parasitics
# ----------------------------------------------------------------------------

flat-inputs:
	@missing=0; \
	for file in $(FLAT_NETLISTS) $(FLAT_SPEFS); do \
	  test -s $$file || { echo "flat: no input $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0

# The joined SPEF is made again whenever an input is newer or another one
# is named.
$(FLAT_HOME)/parasitics.inputs: flat-inputs FORCE
	@mkdir -p $(@D)
	@echo "$(FLAT_SPEFS)" | cmp -s - $@ || echo "$(FLAT_SPEFS)" > $@

$(FLAT_PARASITICS): $(FLAT_HOME)/parasitics.inputs $(FLAT_SPEFS)
	@failed=0; $(call flat_run,parasitics,,,,$(FLAT_HOME)/parasitics.log) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-flat-timing: $(FLAT_PARASITICS)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,timing,$(corner),$(mode),$(FLAT_SDC_$(mode)) $(FLAT_SDC_EXTRA),$(FLAT_HOME)/timing_$(mode)_$(corner).log))) \
	echo "flat timing, reports in $(FLAT_HOME):"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  grep -h "^flat timing:" $(FLAT_HOME)/timing_$(mode)_$(corner).log || echo "flat timing: $(mode) $(corner) did not finish";)) \
	$(foreach corner,$(FLAT_CORNERS),grep -h "^crossing:" $(FLAT_HOME)/timing_func_$(corner).log || { echo "crossing: func $(corner) not reported"; failed=1; };) \
	test $$failed -eq 0

check-skew: $(FLAT_PARASITICS)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,skew,$(corner),func,$(FLAT_SDC_func) $(FLAT_SDC_EXTRA),$(FLAT_HOME)/skew_$(corner).log)) \
	test $$failed -eq 0

# Worst hold and setup slack of each stream input, in func mode at FF and SS
flat-ports: $(FLAT_PARASITICS)
	@failed=0; \
	$(foreach corner,FF SS,\
	  ( $(call flat_session,ports,$(corner),func,$(FLAT_SDC_func)) > $(FLAT_HOME)/ports_func_$(corner).log 2>&1 ) & \
	  pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^check:" $(FLAT_HOME)/ports_func_FF.log $(FLAT_HOME)/ports_func_SS.log; \
	test $$failed -eq 0
