# ============================================================================
# Makefile: mem_slice build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test
all: ci

test: ci

-include flow/partitions.mk
-include flow/top.mk
-include tests/checks.mk
-include flow/signoff.mk
-include tests/timing.mk
-include eco/eco.mk
-include flow/handoff.mk
-include tests/ci.mk
