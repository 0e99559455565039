# ======================================================================
# Makefile
# Dangjin-CFM build, checks and hand-off views
# ======================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff
export TMPDIR := /tmp

.PHONY: all ci bench early check-floorplan model signoff handoff clean

all: ci

# ----------------------------------------------------------------------
# Function: lock, design and bench at both levels
# ----------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/cfm_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_slice
	$(SIGNOFF) run signoff/cfm_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: bench

include model/Makefile.mk
-include flow/Makefile.mk
include scripts/Makefile.mk

clean:
	rm -rf $(BUILD)/*
