# ============================================================================
# checks.mk: the project's own checks beside signoff
# ============================================================================

CHECK_HOME    ?= build/checks
CHECK_THREADS ?= 2
CHECK_LEVELS  := mem_tile mem_seq mem_slice
PARTITIONS    ?= mem_tile mem_seq

# Databases of a level. DATABASE=FILE overrides either. The latest one is the
# final layout once it exists, else the placed one.
final_database  = $(call final_results,$(1))/6_final.odb
placed_database = $(or $(wildcard build/$(1)/placed.odb),build/$(1)/results/asap7/$(1)/base/3_place.odb)
latest_database = $(or $(DATABASE),$(wildcard $(call final_database,$(1))),$(call placed_database,$(1)))

# An own script in an ORFS session of the level:
# $(call check_session,LEVEL,SCRIPT,DATABASE[,VARIABLES])
check_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(CHECK_HOME)/$(1) NUM_CORES=$(CHECK_THREADS) \
	run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) FLOW_DATABASE=$(3) $(4)

# All of them, as sign-off runs them on the final layouts
.PHONY: checks
checks: check-xprop \
	$(foreach level,$(CHECK_LEVELS),check-vt-$(level) check-channels-$(level) check-scan-$(level)) \
	$(foreach partition,$(PARTITIONS),check-util-$(partition))

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# RTL_PATCH=FILE applies a patch to a copy of the RTL first.
XPROP_HOME := $(CHECK_HOME)/xprop

.PHONY: check-xprop
check-xprop:
	rm -rf $(XPROP_HOME)
	mkdir -p $(XPROP_HOME)
	cp -r rtl models tests/xprop $(XPROP_HOME)/
	$(if $(RTL_PATCH),patch -p1 -d $(XPROP_HOME) < $(abspath $(RTL_PATCH)))
	cd $(XPROP_HOME) && iverilog -g2012 -o xprop.vvp -s xprop_tb rtl/*.v models/*.v xprop/*.v xprop/xprop_tb.sv
	cd $(XPROP_HOME) && vvp -n xprop.vvp | tee xprop.log
	grep -qx "XPROP PASS" $(XPROP_HOME)/xprop.log

# ----------------------------------------------------------------------------
# Layout checks of each level
# ----------------------------------------------------------------------------

define level_checks
.PHONY: check-vt-$(1) check-channels-$(1)

check-vt-$(1):
	$$(call check_session,$(1),scripts/check_vt.tcl,$$(call latest_database,$(1)))

check-channels-$(1):
	$$(call check_session,$(1),scripts/check_channels.tcl,$$(call latest_database,$(1)))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# DATABASE_LEVEL=FILE picks the database of one level, and DATABASE that of
# the level checked. Otherwise the final layout is taken, or the latest stage
# before it.
SCAN_STAGES   := 3_place 4_cts 5_route 6_final
stage_databases = $(foreach stage,$(SCAN_STAGES),build/$(1)/results/asap7/$(1)/base/$(stage).odb) \
	$(wildcard $(call final_database,$(1)))
scan_database   = $(or $(DATABASE_$(1)),$(lastword $(wildcard $(call stage_databases,$(1)))))

# The top follows its chains through the partitions, each traced on its own
# database into a folder of the top's scan home first, with its log.
scan_partitions_mem_slice := $(PARTITIONS)

define scan_checks
.PHONY: check-scan-$(1)

check-scan-$(1): $(foreach partition,$(scan_partitions_$(1)),scan-trace-$(1)-$(partition))
	@test -n "$$(or $$(DATABASE),$$(call scan_database,$(1)))" || { echo "scan: no database of $(1)"; exit 1; }
	$$(call check_session,$(1),scripts/scan_shift.tcl,$$(or $$(DATABASE),$$(call scan_database,$(1))),SCAN_HOME=$(CHECK_HOME)/$(1)/scan)
	scripts/scan_shift.sh $(CHECK_HOME)/$(1)/scan
endef

define scan_traces
.PHONY: scan-trace-$(1)-$(2)

scan-trace-$(1)-$(2):
	@test -n "$$(call scan_database,$(2))" || { echo "scan: no database of $(2)"; exit 1; }
	rm -rf $(CHECK_HOME)/$(1)/scan/$(2)
	$$(call check_session,$(2),scripts/scan_shift.tcl,$$(call scan_database,$(2)),SCAN_HOME=$(CHECK_HOME)/$(1)/scan/$(2) LOG_DIR=$(CHECK_HOME)/$(1)/scan/$(2))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_checks,$(level))))
$(foreach level,$(CHECK_LEVELS),$(foreach partition,$(scan_partitions_$(level)),$(eval $(call scan_traces,$(level),$(partition)))))

# Utilization is reported after placement and judged after routing.
define partition_checks
.PHONY: report-util-$(1) check-util-$(1)

report-util-$(1):
	$$(call check_session,$(1),scripts/check_utilization.tcl,$$(or $$(DATABASE),$$(call placed_database,$(1))))

check-util-$(1):
	$$(call check_session,$(1),scripts/check_utilization.tcl,$$(or $$(DATABASE),$$(call final_database,$(1))),UTILIZATION_CHECK=1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_checks,$(partition))))

# Hold delay chains of revision uncorr_flag on their loads' side of every
# partition, on its final layout or DATABASE
.PHONY: check-eco-sides
check-eco-sides:
	$(call check_session,mem_slice,scripts/check_eco_sides.tcl,$(or $(DATABASE),$(TOP_HOME)/results/asap7/mem_slice/uncorr_flag/6_final.odb))

# The same with LEVEL=NAME
.PHONY: check-vt check-channels report-util check-util check-scan
check-vt: check-vt-$(LEVEL)
check-channels: check-channels-$(LEVEL)
report-util: report-util-$(LEVEL)
check-util: check-util-$(LEVEL)
check-scan: check-scan-$(LEVEL)
