# Top flow targets
#
# Each stage has a hash of its inputs. The hash file is rewritten only when the
# hash changes, so a stage reruns when the content of an input changed, not its date.

TOP_BUILD := build/top
TOP_OPENROAD := openroad -no_init -no_splash -exit

# The tile's abstract and timing views; a provisional outline may stand in until they exist
TILE_VIEWS ?= build/tile/views
export TILE_VIEWS
TOP_TILE_VIEWS := $(TILE_VIEWS)/dwln_tile.lef $(TILE_VIEWS)/dwln_tile_ss.lib

include flow/top/sources.mk
TOP_SOURCES := $(TOP_MODULES:%=rtl/%.v) rtl/dwln_params.vh rtl/dwln_rsqrt_seed.vh $(TOP_VIEWS)
TOP_COMMON := flow/common/asap7.tcl flow/common/checks.tcl flow/top/settings.tcl flow/top/views.tcl flow/top/timing.tcl

# Hash the prerequisites into the target, keeping its date when nothing changed
define top_hash
	@mkdir -p $(TOP_BUILD)
	@cat $(filter-out top-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $(notdir $(@:.sha=)) inputs changed"; fi
endef

# Run one OpenROAD stage with its log, and show its progress lines
define top_stage
	@echo "top: $(1)"
	@( $(TOP_OPENROAD) flow/top/$(1).tcl; echo $$? > $(TOP_BUILD)/$(1).rc ) 2>&1 | tee $(TOP_BUILD)/$(1).log | grep -E '^(floorplan|pdn|scan|place|check|cts|groute|route|eco|spacing|finish):|ERROR'
	@exit `cat $(TOP_BUILD)/$(1).rc`
endef

.PHONY: top-force top-synth top-floorplan top-pdn top-scan top-place top-cts top-groute top-route top-eco top-spacing top-final top-check top-sources top-ci top-picture top-routed-picture
top-force:

# Synthesis, with the tile and the SRAMs as black boxes
$(TOP_BUILD)/synth.sha: $(TOP_SOURCES) $(TOP_TILE_VIEWS) flow/top/config.mk flow/top/sources.mk flow/common/synth.sh top-force
	$(top_hash)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sha
	flow/common/synth.sh flow/top/config.mk $(TOP_BUILD) dwln_top TILE_VIEWS=$(TILE_VIEWS) > $(TOP_BUILD)/synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/synth.log; exit 1; }
	@grep '^synth:' $(TOP_BUILD)/synth.log

top-synth: $(TOP_BUILD)/synth.v

# Floorplan: tiles, SRAMs, strips, gaps, pins and the pass-through stages
$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/synth.v $(TOP_TILE_VIEWS) flow/top/floorplan.tcl constraints/dwln_top_func.sdc $(TOP_COMMON) top-force
	$(top_hash)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(call top_stage,floorplan)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# Power grid
$(TOP_BUILD)/pdn.sha: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) top-force
	$(top_hash)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.sha
	$(call top_stage,pdn)

top-pdn: $(TOP_BUILD)/3_pdn.odb

# Scan flops
$(TOP_BUILD)/scan.sha: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl flow/common/scan.tcl $(TOP_COMMON) top-force
	$(top_hash)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan.sha
	$(call top_stage,scan)

top-scan: $(TOP_BUILD)/4_scan.odb

# Placement, chains and placed timing at SS
$(TOP_BUILD)/place.sha: $(TOP_BUILD)/4_scan.odb flow/top/place.tcl flow/top/chains.tcl flow/top/fence.tcl constraints/dwln_top_func.sdc \
        $(TOP_COMMON) top-force
	$(top_hash)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.sha
	$(call top_stage,place)

top-place: $(TOP_BUILD)/5_place.odb

# Clock tree, SRAM clock taps, and setup and hold repair
TOP_BACK_END := flow/common/routed.tcl constraints/dwln_top_func.sdc constraints/dwln_top_shift.sdc \
        $(TILE_VIEWS)/dwln_tile_ff.lib $(TOP_COMMON)

$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/5_place.odb flow/top/cts.tcl flow/top/clocks.tcl flow/top/hold.tcl flow/top/fence.tcl $(TOP_BACK_END) top-force
	$(top_hash)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.sha
	$(call top_stage,cts)

top-cts: $(TOP_BUILD)/6_cts.odb

# Global routing, saved for the route stage and for analysis
$(TOP_BUILD)/groute.sha: $(TOP_BUILD)/6_cts.odb flow/top/groute.tcl $(TOP_BACK_END) top-force
	$(top_hash)

$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/groute.sha
	$(call top_stage,groute)

top-groute: $(TOP_BUILD)/7_groute.odb

# Repair on the global routes and detailed routing
$(TOP_BUILD)/route.sha: $(TOP_BUILD)/7_groute.odb flow/top/route.tcl flow/top/legalize.tcl flow/top/fence.tcl flow/top/clocks.tcl flow/top/hold.tcl $(TOP_BACK_END) top-force
	$(top_hash)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/route.sha
	$(call top_stage,route)

top-route: $(TOP_BUILD)/7_route.odb

# ECO on the routed database: setup, hold and slew repair on the extracted wires by
# threshold-voltage swaps of the failing paths' cells, the clock buffers that launch them, the
# registers that capture them, the clock cells that capture hold misses and the drivers of pins
# over the slew limit
$(TOP_BUILD)/eco.sha: $(TOP_BUILD)/7_route.odb flow/top/eco.tcl flow/top/eco_route.tcl flow/top/legalize.tcl flow/common/extract.tcl $(TOP_BACK_END) top-force
	$(top_hash)

# Two sessions: the first chooses the changes on the extracted wires, the second puts them into the
# route stage's database
$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/eco.sha
	$(call top_stage,eco)
	$(call top_stage,eco_route)

top-eco: $(TOP_BUILD)/8_eco.odb

# M3 spacing ECO on the ECO stage's database: the supply stacks at the M3 gaps that the router left
# beside them are taken out, measured on a GDS streamed with the cells' and the tile's layouts
TOP_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_TILE_GDS ?= build/tile/final.gds
TOP_GDS := $(foreach vt,L SL,$(TOP_KIT)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)
export TOP_SPACING_LEFS = $(TOP_KIT)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(TOP_LEFS)
export TOP_SPACING_GDS = $(TOP_GDS)
$(TOP_BUILD)/spacing.sha: $(TOP_BUILD)/8_eco.odb flow/top/spacing.tcl flow/top/measure_spacing.sh scripts/metal_spacing.py scripts/spacing_nets.py $(TOP_TILE_GDS) $(TILE_VIEWS)/dwln_tile.lef $(TOP_BACK_END) top-force
	$(top_hash)

$(TOP_BUILD)/9_spacing.odb: $(TOP_BUILD)/spacing.sha
	$(call top_stage,spacing)

top-spacing: $(TOP_BUILD)/9_spacing.odb

# Final database and parasitics, timed on the extracted routes. TOP_FINISH_FROM names the database
# that the final stage reads: the spacing ECO's by default; 8_eco takes the ECO stage's and 7_route
# the route stage's.
TOP_FINISH_FROM ?= 9_spacing
export TOP_FINISH_FROM
$(TOP_BUILD)/finish.sha: $(TOP_BUILD)/$(TOP_FINISH_FROM).odb flow/top/finish.tcl flow/common/extract.tcl $(TOP_BACK_END) top-force
	$(top_hash)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/finish.sha
	$(call top_stage,finish)

# GDS: the cells' and the tile's layouts merged by the platform's script. The fakerams have no
# layout in the platform and stay empty cells, which sign-off reads as black boxes.
TOP_GDS_LEFS = $(TOP_KIT)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(subst $(TOP_COMMA), ,$(TOP_LEFS))

$(TOP_BUILD)/gds.sha: $(TOP_BUILD)/final.odb $(TOP_TILE_GDS) $(TILE_VIEWS)/dwln_tile.lef top-force
	$(top_hash)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sha
	@echo "top: gds"
	python3 $(TOP_KIT)/util/generate_klayout_tech.py --template $(TOP_KIT)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --lef-files $(TOP_GDS_LEFS) > $(TOP_BUILD)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dwln_top -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_GDS)" \
	    -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	    -r $(TOP_KIT)/util/def2stream.py >> $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@echo "top: wrote $@"

top-final: $(TOP_BUILD)/final.gds

# Floorplan check on the placed top
top-check: $(TOP_BUILD)/5_place.odb
	$(TOP_OPENROAD) scripts/check_top_floorplan.tcl

# Supply feed points for the static IR-drop analysis
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/3_pdn.odb scripts/top_power_sources.tcl
	$(TOP_OPENROAD) scripts/top_power_sources.tcl

top-sources: $(TOP_BUILD)/power_sources.toml

# The top's part of CI: the flow through placement, whose stages stop on a constraint gap,
# an illegal macro or an open supply, then the floorplan check
top-ci: top-place top-check

# Picture of the placed top: tiles, SRAMs, the top's cells and the pass-through stages
TOP_COMMA := ,
TOP_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
TOP_LEFS := $(TOP_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef,$(TOP_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef,$(TOP_LEF_DIR)/fakeram7_256x256.lef,$(TOP_LEF_DIR)/fakeram_256x128.lef,$(TILE_VIEWS)/dwln_tile.lef

$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/5_place.odb flow/top/picture.py
	klayout -zz -rd def_file=$(TOP_BUILD)/5_place.def -rd lefs=$(TOP_LEFS) -rd out=$@ -r flow/top/picture.py

top-picture: $(TOP_BUILD)/top_placed.png

# Picture of the routed top, drawn from its GDS
$(TOP_BUILD)/top_routed.png: $(TOP_BUILD)/final.gds flow/common/gds_png.py
	klayout -zz -rd gds=$(TOP_BUILD)/final.gds -rd out=$@ -rd width=1800 -r flow/common/gds_png.py

top-routed-picture: $(TOP_BUILD)/top_routed.png
