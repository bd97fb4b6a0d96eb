# ============================================================================
# Makefile : build, test and sign-off of Gerenuk-CPE
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
CONFIG  := signoff/gerenuk_cpe.toml
OUT     := build/signoff

.PHONY: all cases selftest bench mutants coverage xcheck scan-shift test early floorplan-check \
        signoff own-checks clean

all: place

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) -m model.generate --out tests/cases

selftest:
	$(PYTHON) -m model.selftest

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out $(OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out $(OUT)/coverage

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

include flow/flow.mk

early: stitch
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_2_stitch.odb -j $(THREADS) --out $(OUT)/early

floorplan-check: stitch
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR) --placed $(FLOW_DIR)/3_2_stitch.odb --global-placement

xcheck:
	$(PYTHON) scripts/reset_xcheck.py

scan-shift: place
	$(PYTHON) scripts/scan_shift.py $(FLOW_DIR)/3_place.odb --chains $(FLOW_DIR)/scan_chains.tsv

own-checks: final xcheck
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR) --placed $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(FLOW_DIR)/6_final.odb --chains $(FLOW_DIR)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Test command of the README and CI
# ----------------------------------------------------------------------------

test: selftest bench mutants coverage xcheck early floorplan-check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff: final reports views own-checks
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/*
