# Veleta-DWLN build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
JOBS ?= 8
SIGNOFF := signoff run
SIGNOFF_OUT := build/signoff

.PHONY: all help model cases bench mutants coverage function xcheck scan-shift early early-tile early-top ci own-tile own-top signoff signoff-tile signoff-top views clean

all: help

help:
	@echo "make ci        the test command of CI: function checks, tile flow through placement, early checks"
	@echo "make bench     signoff lock, design and bench at the top"
	@echo "make signoff   every level from synthesis to GDS, then the sign-off command and the own checks"
	@echo "make views     the hand-off views of both levels"

include flow/tile/tile.mk
include flow/top/top.mk

# Reference model self-test
model:
	python3 model/dwln_model.py --selftest

# Regenerate the cases and fail if they differ from the committed ones
cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Function checks of the sign-off command, each with its own output folder
bench:
	$(SIGNOFF) signoff/dwln_top.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/top-bench

mutants:
	$(SIGNOFF) signoff/dwln_top.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/top-mutants

coverage:
	$(SIGNOFF) signoff/dwln_top.toml --only coverage -j $(JOBS) --out $(SIGNOFF_OUT)/top-coverage

function: model bench mutants coverage

# Own checks: four-state reset simulation and scan shift through every chain
xcheck:
	python3 scripts/reset_xcheck.py --out build/own/xcheck

scan-shift: tile-final
	python3 scripts/scan_shift.py --top dwln_tile --out build/own/scan_tile build/tile/final.v

# Constraint and tap checks before routing. The top is checked on its synthesized netlist,
# read against views of the placed tile.
early: early-tile early-top

early-tile: tile-place
	$(SIGNOFF) signoff/dwln_tile.toml --early build/tile/5_place.odb -j $(JOBS) --out $(SIGNOFF_OUT)/tile-early

early-top: tile-placed-views
	flow/common/synth.sh flow/top/config.mk build/top-early dwln_top TILE_VIEWS=build/tile/placed_views > build/top-early.log 2>&1 || { tail -n 30 build/top-early.log; exit 1; }
	@grep '^synth:' build/top-early.log
	$(SIGNOFF) signoff/dwln_top.toml --early build/top-early/synth.v -D tile_views=build/tile/placed_views -j $(JOBS) --out $(SIGNOFF_OUT)/top-early

ci: function xcheck tile-ci early

# Own checks on the routed levels: bit slices, SLVT share, clock insertion delay and skew
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 4

own-tile: tile-views
	TILE_DB=build/tile/final.odb $(OWN_OPENROAD) scripts/slice_report.tcl
	TILE_DB=build/tile/final.odb $(OWN_OPENROAD) scripts/slvt_share.tcl
	CLOCK_LEVEL=tile CLOCK_CORNER=SS $(OWN_OPENROAD) scripts/clock_report.tcl
	CLOCK_LEVEL=tile CLOCK_CORNER=FF $(OWN_OPENROAD) scripts/clock_report.tcl

own-top: top-final
	TILE_DB=build/top/final.odb $(OWN_OPENROAD) scripts/slvt_share.tcl
	CLOCK_LEVEL=top CLOCK_CORNER=SS $(OWN_OPENROAD) scripts/clock_report.tcl
	CLOCK_LEVEL=top CLOCK_CORNER=FF $(OWN_OPENROAD) scripts/clock_report.tcl

# Whole sign-off runs, tile first because the top reads its run
signoff-tile: tile-views
	$(SIGNOFF) signoff/dwln_tile.toml -j $(JOBS) --out $(SIGNOFF_OUT)/dwln_tile

signoff-top: signoff-tile top-final
	$(SIGNOFF) signoff/dwln_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/dwln_top

signoff: function xcheck scan-shift signoff-tile signoff-top

views: tile-views top-views

clean:
	rm -rf build/*
