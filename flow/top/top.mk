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
TOP_COMMON := flow/common/asap7.tcl flow/common/checks.tcl flow/top/settings.tcl flow/top/views.tcl

# Hash the prerequisites into the target, keeping its date when nothing changed
define top_hash
	@mkdir -p $(TOP_BUILD)
	@cat $(filter-out top-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $(notdir $(@:.sha=)) inputs changed"; fi
endef

# Run one OpenROAD stage with its log, and show its progress lines
define top_stage
	@echo "top: $(1)"
	@( $(TOP_OPENROAD) flow/top/$(1).tcl; echo $$? > $(TOP_BUILD)/$(1).rc ) 2>&1 | tee $(TOP_BUILD)/$(1).log | grep -E '^(floorplan|pdn|scan|place|check):|ERROR'
	@exit `cat $(TOP_BUILD)/$(1).rc`
endef

.PHONY: top-force top-synth top-floorplan top-pdn top-scan top-place top-check top-sources top-ci top-picture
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
TOP_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
TOP_LEFS := $(TOP_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef,$(TOP_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef,$(TOP_LEF_DIR)/fakeram7_256x256.lef,$(TOP_LEF_DIR)/fakeram_256x128.lef,$(TILE_VIEWS)/dwln_tile.lef

$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/5_place.odb flow/top/picture.py
	klayout -zz -rd def_file=$(TOP_BUILD)/5_place.def -rd lefs=$(TOP_LEFS) -rd out=$@ -r flow/top/picture.py

top-picture: $(TOP_BUILD)/top_placed.png
