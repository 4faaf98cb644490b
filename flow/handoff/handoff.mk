# Hand-off views

HANDOFF_TILE_DB ?= build/tile
HANDOFF_TOP_DIR ?= build/top
HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/dwln_tile
HANDOFF_TOP := $(HANDOFF)/dwln_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOG := $(HANDOFF)/log
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4
HANDOFF_STA := sta -no_init -no_splash -exit -threads 4

# Name the finished databases by their absolute paths. The flow's own rules know build/tile and
# build/top by relative names only, so make takes these files as they stand and never reruns a
# stage of the flow for them.
HANDOFF_TILE_SOURCE := $(abspath $(HANDOFF_TILE_DB))
HANDOFF_TOP_SOURCE := $(abspath $(HANDOFF_TOP_DIR))

HANDOFF_SUFFIXES := .gds .lef _ss.lib _ff.lib .v _pg.v _ss.spef _tt.spef _ff.spef \
    _func_ss.sdc _func_ff.sdc _shift_ss.sdc _shift_ff.sdc
HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/dwln_tile,$(HANDOFF_SUFFIXES) _slices.rpt)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/dwln_top,$(HANDOFF_SUFFIXES))

# Mode and corner of a constraints file, from the stem func_ss and the like
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

# Run one session with its log and show its progress lines. A failed session removes its target,
# so that the next make runs it again instead of taking a view that did not pass its check.
define handoff_session
	@mkdir -p $(HANDOFF_LOG) $(HANDOFF_WORK)
	@echo "handoff: $(1)"
	@( $(2); echo $$? > $(HANDOFF_LOG)/$(1).rc ) 2>&1 | tee $(HANDOFF_LOG)/$(1).log | { grep -E '^(handoff|check_[a-z]+):|ERROR|Error' || true; }
	@status=`cat $(HANDOFF_LOG)/$(1).rc`; if [ "$$status" != 0 ]; then rm -f $@; echo "handoff: $(1) failed, see $(HANDOFF_LOG)/$(1).log"; fi; exit $$status
endef

.PHONY: views views-tile views-top

views: views-tile views-top

# Tile layout, with its check
$(HANDOFF_TILE)/dwln_tile.gds: $(HANDOFF_TILE_SOURCE)/final.gds flow/handoff/check_gds.py
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_session,tile_gds,klayout -zz -rd gds=$@ -rd design=dwln_tile -r flow/handoff/check_gds.py)

# Tile timing models, as the tile's view stage wrote them: setup at the 80 ps input budget, which
# every data input carries as its max_transition
$(HANDOFF_TILE)/dwln_tile_%.lib: $(HANDOFF_TILE_SOURCE)/views/dwln_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Tile abstract, netlists and parasitics
$(HANDOFF_TILE)/dwln_tile.lef $(addprefix $(HANDOFF_TILE)/dwln_tile,.v _pg.v _ss.spef _tt.spef _ff.spef) &: \
        $(HANDOFF_TILE_SOURCE)/final.odb flow/handoff/abstract.tcl flow/common/routed.tcl
	$(call handoff_session,tile_abstract,HANDOFF_DESIGN=dwln_tile HANDOFF_DB=$< HANDOFF_OUT=$(@D) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)

# Tile constraints of one mode at one corner, checked in a fresh timer
$(HANDOFF_TILE)/dwln_tile_%.sdc: $(addprefix $(HANDOFF_TILE)/dwln_tile,.v _ss.spef _ff.spef) $(HANDOFF_TILE_SOURCE)/final.odb \
        constraints/dwln_tile_func.sdc constraints/dwln_tile_shift.sdc flow/handoff/constraints.tcl flow/handoff/check_constraints.tcl flow/handoff/ports.tcl
	$(call handoff_session,tile_$*,HANDOFF_DESIGN=dwln_tile HANDOFF_DB=$(HANDOFF_TILE_SOURCE)/final.odb HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl)
	$(call handoff_session,tile_$*_check,HANDOFF_DESIGN=dwln_tile HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) $(HANDOFF_STA) flow/handoff/check_constraints.tcl)

# Slice placement report of the routed tile
$(HANDOFF_TILE)/dwln_tile_slices.rpt: $(HANDOFF_TILE_SOURCE)/final.odb $(HANDOFF_TILE_SOURCE)/slice_sites.tsv scripts/slice_report.tcl
	$(call handoff_session,tile_slices,TILE_DB=$< TILE_SLICES=$(HANDOFF_TILE_SOURCE)/slice_sites.tsv $(HANDOFF_OPENROAD) scripts/slice_report.tcl)
	grep '^slice_report:' $(HANDOFF_LOG)/tile_slices.log > $@

views-tile: $(HANDOFF_TILE_FILES) flow/handoff/check_views.tcl
	tclsh flow/handoff/check_views.tcl -input_budget 80 dwln_tile $(HANDOFF_TILE_FILES)

# Top layout, with the tile's merged in. The fakerams have no layout in the platform.
$(HANDOFF_TOP)/dwln_top.gds: $(HANDOFF_TOP_SOURCE)/final.gds flow/handoff/check_gds.py
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_session,top_gds,klayout -zz -rd gds=$@ -rd design=dwln_top -rd blocks=dwln_tile -rd allow_empty='fakeram*' -r flow/handoff/check_gds.py)

# Top abstract, netlists and parasitics
$(HANDOFF_TOP)/dwln_top.lef $(addprefix $(HANDOFF_TOP)/dwln_top,.v _pg.v _ss.spef _tt.spef _ff.spef) &: \
        $(HANDOFF_TOP_SOURCE)/final.odb flow/handoff/abstract.tcl flow/common/routed.tcl
	$(call handoff_session,top_abstract,HANDOFF_DESIGN=dwln_top HANDOFF_DB=$< HANDOFF_OUT=$(@D) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)

# Top timing model at one corner, timed through the tile's hand-off models
$(HANDOFF_TOP)/dwln_top_%.lib: $(HANDOFF_TOP)/dwln_top_%.spef $(HANDOFF_TILE)/dwln_tile_ss.lib $(HANDOFF_TILE)/dwln_tile_ff.lib \
        $(HANDOFF_TOP_SOURCE)/final.odb constraints/dwln_top_func.sdc flow/handoff/top_model.tcl flow/handoff/clock_tree_paths.tcl
	$(call handoff_session,top_model_$*,HANDOFF_TILE_VIEWS=$(HANDOFF_TILE) HANDOFF_DB=$(HANDOFF_TOP_SOURCE)/final.odb HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff/top_model.tcl)

# Top constraints of one mode at one corner, checked in a fresh timer
$(HANDOFF_TOP)/dwln_top_%.sdc: $(addprefix $(HANDOFF_TOP)/dwln_top,.v _ss.spef _ff.spef) $(HANDOFF_TILE)/dwln_tile_ss.lib $(HANDOFF_TILE)/dwln_tile_ff.lib \
        $(HANDOFF_TOP_SOURCE)/final.odb constraints/dwln_top_func.sdc constraints/dwln_top_shift.sdc \
        flow/handoff/constraints.tcl flow/handoff/check_constraints.tcl flow/handoff/ports.tcl
	$(call handoff_session,top_$*,HANDOFF_TILE_VIEWS=$(HANDOFF_TILE) HANDOFF_DESIGN=dwln_top HANDOFF_DB=$(HANDOFF_TOP_SOURCE)/final.odb HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl)
	$(call handoff_session,top_$*_check,HANDOFF_TILE_VIEWS=$(HANDOFF_TILE) HANDOFF_DESIGN=dwln_top HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) $(HANDOFF_STA) flow/handoff/check_constraints.tcl)

views-top: $(HANDOFF_TOP_FILES) flow/handoff/check_views.tcl
	tclsh flow/handoff/check_views.tcl dwln_top $(HANDOFF_TOP_FILES)
