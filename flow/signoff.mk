# ============================================================================
# signoff.mk: every level from its RTL to GDS, then sign-off
# ============================================================================

SIGNOFF_HOME    := build/signoff
SIGNOFF_THREADS ?= 8
SIGNOFF_LOG     := $(SIGNOFF_HOME)/summary.log
SIGNOFF_LEVELS  := mem_seq mem_tile mem_slice

SIGNOFF_PARTITION_THREADS ?= 4
SIGNOFF_REVISION_THREADS  ?= 7

# The partitions build side by side, each in a make of its own without
# parallel jobs, because the ORFS makefile is not safe under -j. The top then
# builds on views of their final databases while the partitions are signed
# off, and the top's verdicts follow. The top's tree stage is its own target,
# since it sizes the stream input delay cells after the ORFS tree step.
.PHONY: signoff signoff-partitions signoff-top signoff-verdicts
.PHONY: signoff-partition-verdicts signoff-top-verdicts signoff-top-scripts
.PHONY: signoff-partition-side signoff-gather-base signoff-uncorr-flag signoff-revision-verdicts
#
# The revisions follow their base: ECO 1 on the repaired tile, and the tile
# views of its result, once the partitions' verdicts are in; ECO 2 on the
# repaired top beside the top's verdicts; then the revisions' verdicts, with
# the top signed off again on revision gather_base's tile and views. A step
# that fails does not stop the later ones, and the target fails if any line
# of the summary gives a non-zero exit.
signoff:
	mkdir -p $(SIGNOFF_HOME)
	rm -f $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory signoff-partitions
	-$(MAKE) --no-print-directory -k -j2 signoff-top signoff-partition-side
	-$(MAKE) --no-print-directory -k -j2 signoff-top-verdicts signoff-uncorr-flag
	-$(MAKE) --no-print-directory -k -j2 signoff-revision-verdicts SIGNOFF_THREADS=$(SIGNOFF_REVISION_THREADS)
	@echo "summary: $(SIGNOFF_LOG)"; ! grep -E "exit [1-9]" $(SIGNOFF_LOG)

signoff-partitions:
	$(MAKE) --no-print-directory -j1 mem_seq-final FLOW_THREADS=4 > $(SIGNOFF_HOME)/mem_seq_build.log 2>&1 & \
	seq=$$!; \
	{ $(MAKE) --no-print-directory -j1 mem_tile-final FLOW_THREADS=$(SIGNOFF_THREADS) && \
	  $(MAKE) --no-print-directory -j1 mem_tile-repair FLOW_THREADS=$(SIGNOFF_THREADS); } > $(SIGNOFF_HOME)/mem_tile_build.log 2>&1; \
	tile=$$?; \
	wait $$seq; seq=$$?; \
	echo "build mem_seq exit $$seq, mem_tile exit $$tile" | tee -a $(SIGNOFF_LOG); \
	test $$seq -eq 0 -a $$tile -eq 0

signoff-top:
	$(MAKE) --no-print-directory -j1 mem_slice-abstracts ABSTRACT_SOURCE=6_final TOP_CORES=$(SIGNOFF_THREADS)
	{ $(MAKE) --no-print-directory -j1 mem_slice-cts TOP_CORES=$(SIGNOFF_THREADS) && \
	  $(MAKE) --no-print-directory -j1 mem_slice-final TOP_CORES=$(SIGNOFF_THREADS) && \
	  $(MAKE) --no-print-directory -j1 mem_slice-repair TOP_CORES=$(SIGNOFF_THREADS); } \
	  > $(SIGNOFF_HOME)/mem_slice_build.log 2>&1; \
	status=$$?; echo "build mem_slice exit $$status" | tee -a $(SIGNOFF_LOG); exit $$status

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# Each level's sign-off and each own check adds one line to the summary, and
# the target fails if any of them fails.
signoff_line = ( $(2) ) > $(SIGNOFF_HOME)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(tail -1 $(SIGNOFF_HOME)/$(1).log) (exit $$status)" | tee -a $(SIGNOFF_LOG); exit $$status

signoff-verdicts: signoff-partition-verdicts signoff-top-verdicts

signoff-partition-verdicts:
	$(MAKE) --no-print-directory -k signoff-verdict-mem_seq signoff-verdict-mem_tile \
	  SIGNOFF_THREADS=$(SIGNOFF_PARTITION_THREADS)

signoff-top-verdicts: signoff-verdict-mem_slice signoff-verdict-checks signoff-top-scripts

# Both scripts read the same flat parasitics, so they run one after the other.
signoff-top-scripts:
	$(MAKE) --no-print-directory -j1 -k signoff-verdict-flat-timing signoff-verdict-skew

signoff-verdict-%:
	@$(call signoff_line,$*,signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_HOME)/$*)

signoff-verdict-checks:
	@$(call signoff_line,checks,$(MAKE) --no-print-directory -k checks)

signoff-verdict-flat-timing:
	@$(call signoff_line,flat-timing,$(MAKE) --no-print-directory check-flat-timing)

signoff-verdict-skew:
	@$(call signoff_line,skew,$(MAKE) --no-print-directory check-skew)

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# The partitions' verdicts, then ECO 1, on the cores that the top's build
# leaves free
signoff-partition-side:
	-$(MAKE) --no-print-directory -k signoff-partition-verdicts
	$(MAKE) --no-print-directory signoff-gather-base

# ECO 1 on the repaired tile, then the revised tile's views, one corner a
# session, in a folder of their own
GATHER_BASE_VIEWS := $(CURDIR)/build/gather_base/abstract
GATHER_BASE_TILE  := build/mem_tile/results/asap7/mem_tile/gather_base

signoff-gather-base:
	{ $(MAKE) --no-print-directory -j1 gather_base-eco ECO_THREADS=$(SIGNOFF_PARTITION_THREADS) && \
	  $(MAKE) --no-print-directory -j1 abstract-mem_tile ABSTRACT_SOURCE=6_final final_variant_mem_tile=gather_base \
	    TOP_ABSTRACTS=$(GATHER_BASE_VIEWS) TOP_CORES=$(SIGNOFF_PARTITION_THREADS); } \
	  > $(SIGNOFF_HOME)/gather_base_build.log 2>&1; \
	status=$$?; echo "build gather_base exit $$status" | tee -a $(SIGNOFF_LOG); exit $$status

# ECO 2 on the repaired top
signoff-uncorr-flag:
	$(MAKE) --no-print-directory -j1 uncorr_flag-eco ECO_THREADS=$(SIGNOFF_PARTITION_THREADS) TOP_CORES=$(SIGNOFF_PARTITION_THREADS) \
	  > $(SIGNOFF_HOME)/uncorr_flag_build.log 2>&1; \
	status=$$?; echo "build uncorr_flag exit $$status" | tee -a $(SIGNOFF_LOG); exit $$status

signoff-revision-verdicts: signoff-verdict-mem_slice_uncorr_flag signoff-gather-base-verdicts \
	signoff-verdict-eco-sides

signoff-verdict-eco-sides:
	@$(call signoff_line,eco-sides,$(MAKE) --no-print-directory check-eco-sides)

# The top on revision gather_base's views counts the revised tile's own run
# for levels and power, so that run ends first (run 58 ran both side by side:
# the top found no run of the tile on its GDS and failed levels and record).
# The top is judged even when the tile's run fails.
.PHONY: signoff-gather-base-verdicts
signoff-gather-base-verdicts:
	-$(MAKE) --no-print-directory signoff-verdict-mem_tile_gather_base
	$(MAKE) --no-print-directory signoff-verdict-mem_slice_gather_base

# The top, unchanged, on revision gather_base's tile and views. Its GDS is
# merged again with that tile's, as the flow variant gather_base of the top.
GATHER_BASE_TOP := $(TOP_HOME)/results/asap7/mem_slice/gather_base

.PHONY: mem_slice-gather_base-gds
mem_slice-gather_base-gds:
	rm -rf $(GATHER_BASE_TOP) $(TOP_HOME)/logs/asap7/mem_slice/gather_base
	mkdir -p $(GATHER_BASE_TOP) $(TOP_HOME)/logs/asap7/mem_slice/gather_base
	cp $(TOP_HOME)/results/asap7/mem_slice/repair/6_final.{odb,def,v,sdc,spef} $(GATHER_BASE_TOP)/
	$(TOP_ORFS) FLOW_VARIANT=gather_base TILE_RESULTS=$(CURDIR)/$(GATHER_BASE_TILE) do-gds

# The sequencer's views, which the revision leaves as they are, join the
# revised tile's (run 53 found them missing there).
signoff-verdict-mem_slice_gather_base:
	@$(call signoff_line,mem_slice_gather_base,$(MAKE) --no-print-directory mem_slice-gather_base-gds && \
	  cp $(TOP_ABSTRACTS)/mem_seq.lef $(TOP_ABSTRACTS)/mem_seq_*.lib $(TOP_ABSTRACTS)/mem_seq_*.sdc \
	    $(TOP_ABSTRACTS)/mem_seq_*.clock $(GATHER_BASE_VIEWS)/ && \
	  signoff run signoff/mem_slice.toml -D layout=$(GATHER_BASE_TOP) -D tile=$(GATHER_BASE_TILE) \
	  -D views=$(GATHER_BASE_VIEWS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_HOME)/mem_slice_gather_base)
