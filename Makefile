# ============================================================================
# Makefile : build, test and sign-off of Gerenuk-CPE
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
CONFIG  := signoff/gerenuk_cpe.toml
OUT     := build/signoff

.PHONY: all cases selftest bench mutants coverage faults xcheck scan-shift test ci-flow early floorplan-check \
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

# Each planted fault under tests/faults must fail the check that it names.
faults:
	$(SIGNOFF) run $(CONFIG) --only faults -j $(THREADS) --out $(OUT)/faults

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

.PHONY: clock-groups
clock-groups: cts
	$(PYTHON) scripts/clock_groups.py $(FLOW_DIR)/4_cts.odb

.PHONY: hold-buffers
hold-buffers: final
	$(PYTHON) scripts/hold_buffers.py $(FLOW_DIR)/6_final.odb --chains $(FLOW_DIR)/scan_chains.tsv

# Probe of the rtl item's error (record rtl-probe): scan_masked.py checks that
# scan_en masks every SI pin and writes a copy of the final database with
# the SI pins opened, and sign-off's rtl check compares that copy with the
# RTL. On run close-1's final database it ended in the same error as the rtl
# item itself (run rtl-11), so it stands in for nothing and is not among the
# own checks. The synthesis of commit a855268 keeps every register, so the
# rtl check needs no [[retimed]] entry (run rtl-13).
RTL_UNSTITCHED := build/own/rtl_unstitched
.PHONY: rtl-unstitched
rtl-unstitched: final
	@mkdir -p $(RTL_UNSTITCHED)
	$(PYTHON) scripts/scan_masked.py $(FLOW_DIR)/6_final.odb --open-si $(RTL_UNSTITCHED)/6_final_si_open.odb
	sed -e 's|^odb   = .*|odb   = "$(RTL_UNSTITCHED)/6_final_si_open.odb"|' $(CONFIG) > $(RTL_UNSTITCHED)/gerenuk_cpe.toml
	grep -q '^odb   = "$(RTL_UNSTITCHED)/6_final_si_open.odb"' $(RTL_UNSTITCHED)/gerenuk_cpe.toml
	$(SIGNOFF) run $(RTL_UNSTITCHED)/gerenuk_cpe.toml --only rtl -j $(THREADS) --out $(OUT)/rtl_unstitched

.PHONY: check-views
check-views: views
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --def $(FLOW_DIR)/6_final.def

own-checks: final views xcheck
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR) --placed $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(FLOW_DIR)/6_final.odb --chains $(FLOW_DIR)/scan_chains.tsv
	$(PYTHON) scripts/clock_groups.py $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/hold_buffers.py $(FLOW_DIR)/6_final.odb --chains $(FLOW_DIR)/scan_chains.tsv
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --def $(FLOW_DIR)/6_final.def
	$(PYTHON) scripts/scan_masked.py $(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Test command of the README and CI
# ----------------------------------------------------------------------------

# CI's flow stops after global placement, without timing-driven placement, in
# a folder of its own, so that it leaves the build of make place alone.
CI_FLOW_DIR := build/ci

ci-flow:
	$(MAKE) early floorplan-check FLOW_DIR=$(CI_FLOW_DIR) PLACE_TIMING_DRIVEN=0 OUT=build/signoff/ci

test: selftest bench mutants coverage faults xcheck ci-flow

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off's run reads the final database, its GDS and the views. The flow's
# reports and the own checks read the same database and write nothing that
# sign-off reads, so once the views are built sign-off's run starts in the
# background and the reports and then the own checks run beside it. make
# signoff fails when sign-off's run or the reports and own checks fail.
# (make -j2 over the three targets, tried first in run clean-3, gave the
# reports' stages the slots ahead of sign-off's run.)
SIGNOFF_JOBS ?= 12
signoff: final views
	@$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) & pid=$$!; rc=0; \
	$(MAKE) reports own-checks || rc=$$?; \
	wait $$pid || rc=$$?; \
	echo "make signoff: sign-off and own checks ended, exit status $$rc"; exit $$rc

clean:
	rm -rf build/*
