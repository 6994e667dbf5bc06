# ============================================================================
# Makefile : Imperatriz-CGRA build entry point
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------
YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout
SIGNOFF  ?= signoff
PYTHON   ?= python3

# Thread count is pinned so that placement and repair repeat.
THREADS ?= 8

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export THREADS PLATFORM_DIR

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when the hash changes. Stage outputs depend on stamps, so
# make redoes a stage when content changes, never for a newer date alone.
STAGE_HASH := scripts/stage_hash.sh

# Tool versions join every hash. Each is read once, and only when needed.
YOSYS_VERSION    = $(eval YOSYS_VERSION := $$(shell $(YOSYS) -V))$(YOSYS_VERSION)
OPENROAD_VERSION = $(eval OPENROAD_VERSION := $$(shell $(OPENROAD) -version 2>&1 | tail -n 1))$(OPENROAD_VERSION)

CLEAN_DIRS :=

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: help clean FORCE

help: ## list the targets
	@echo "Targets (THREADS=$(THREADS), PLATFORM_DIR=$(PLATFORM_DIR)):"
	@grep -h -E '^[a-zA-Z0-9_.-]+:.*## ' $(MAKEFILE_LIST) | sort | awk 'BEGIN { FS = ":.*## " } { printf "  %-16s %s\n", $$1, $$2 }'

clean: ## remove every build output
	rm -rf $(CLEAN_DIRS)

FORCE:
