# Veleta-DWLN build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
JOBS ?= 8
SIGNOFF := signoff run
SIGNOFF_OUT := build/signoff

.PHONY: all help model cases bench mutants coverage function xcheck scan-shift early early-tile early-top ci own-tile own-top signoff signoff-tile signoff-top views clean

all: help

help:
	@echo "make ci        the test command of CI: function checks, M3 spacing self-test, tile flow through placement, early checks"
	@echo "make bench     signoff lock, design and bench at the top"
	@echo "make signoff   every level from synthesis to GDS, then the sign-off command and the own checks"
	@echo "make views     the hand-off views of both levels"

include flow/tile/tile.mk
include flow/top/top.mk
include tests/formal/formal.mk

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

# Own checks: four-state reset simulation in both reset orders and scan shift through every chain
xcheck:
	python3 scripts/reset_xcheck.py --order config-first --order core-first --out build/own/xcheck

scan-shift: tile-final
	python3 scripts/scan_shift.py --top dwln_tile --out build/own/scan_tile build/tile/final.v

.PHONY: scan-shift-top flat-timing

scan-shift-top: tile-final top-final
	python3 scripts/scan_shift.py --top dwln_top --block dwln_tile --clock clk --clock cfg_clk \
	    --model tb/models/fakeram7_256x256.v --model tb/models/fakeram_256x128.v --simulator verilator --threads 4 \
	    --out build/own/scan_top build/top/final.v build/tile/final.v

# Flat timing of the top with its eight tiles, one corner a session
flat-timing: tile-views top-final
	@mkdir -p build/own/flat-timing
	set -o pipefail; status=0; for corner in SS FF; do \
	    FLAT_CORNER=$$corner sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl 2>&1 \
	        | tee build/own/flat-timing/$$corner.log || status=1; \
	done; exit $$status

# Constraint and tap checks before routing. The top is checked on its synthesized netlist,
# read against views of the placed tile.
early: early-tile early-top

early-tile: tile-place
	$(SIGNOFF) signoff/dwln_tile.toml --early build/tile/5_place.odb -j $(JOBS) --out $(SIGNOFF_OUT)/tile-early

early-top: tile-placed-views
	flow/common/synth.sh flow/top/config.mk build/top-early dwln_top TILE_VIEWS=build/tile/placed_views > build/top-early.log 2>&1 || { tail -n 30 build/top-early.log; exit 1; }
	@grep '^synth:' build/top-early.log
	$(SIGNOFF) signoff/dwln_top.toml --early build/top-early/synth.v -D tile_views=build/tile/placed_views -j $(JOBS) --out $(SIGNOFF_OUT)/top-early

ci: function xcheck spacing-selftest tile-ci early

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

# M3 spacing over the whole top GDS, tiles included, every gap measured (Euclidean), short edges
# and corners too. Where gaps are found, the nets at each one are named from the final DEF, with
# the detailed router's markers beside them. The self-test shows the check failing on a layout with
# such gaps.
.PHONY: spacing-top spacing-selftest
SPACING_ROUTER_REPORT ?= build/top/reports/route_drc.rpt
spacing-top: top-final
	status=0; \
	python3 scripts/metal_spacing.py --gds build/top/final.gds --top dwln_top --rule M3=30/0:0.018 --out build/own/spacing_top || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    python3 scripts/spacing_nets.py --def build/top/final.def --lef $(TOP_KIT)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        --lef $(subst $(TOP_COMMA), --lef ,$(TOP_LEFS)) --layer M3 --markers build/own/spacing_top/M3.txt \
	        --router-report $(SPACING_ROUTER_REPORT) --out build/own/spacing_top/M3_nets.txt || status=2; \
	fi; \
	exit $$status

spacing-selftest:
	python3 tests/spacing/test_metal_spacing.py

# Whole sign-off runs. The top's run reads the tile's, so the tile goes first.
signoff-tile: tile-views
	$(SIGNOFF) signoff/dwln_tile.toml -j $(JOBS) --out $(SIGNOFF_OUT)/dwln_tile

signoff-top: top-final
	$(SIGNOFF) signoff/dwln_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/dwln_top

# Both levels in order; the top runs whatever the tile's verdict, and a failure of either fails
signoff-levels: tile-views top-final
	status=0; \
	$(SIGNOFF) signoff/dwln_tile.toml -j $(JOBS) --out $(SIGNOFF_OUT)/dwln_tile || status=1; \
	$(SIGNOFF) signoff/dwln_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/dwln_top || status=1; \
	exit $$status

# Every level from synthesis to GDS, the sign-off command at both levels, then the own checks
# on the routed levels. A failing step does not stop the rest (make -k), and make still fails.
signoff:
	$(MAKE) -k signoff-all

.PHONY: signoff-all signoff-levels own-checks
own-checks: xcheck scan-shift scan-shift-top flat-timing own-tile own-top spacing-top
signoff-all: function signoff-levels own-checks

include flow/handoff/handoff.mk

clean:
	rm -rf build/*
