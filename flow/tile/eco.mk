# Tile ECO on the routed database

TILE_ECO := $(TILE_BUILD)/eco

.PHONY: tile-eco

$(TILE_ECO)/eco.sha: $(TILE_BUILD)/final.odb flow/tile/eco.tcl constraints/dwln_tile_func.sdc constraints/dwln_tile_shift.sdc \
        $(TILE_COMMON) tile-force
	@mkdir -p $(TILE_ECO)
	@cat $(filter-out tile-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: eco inputs changed"; fi

$(TILE_ECO)/final.odb: $(TILE_ECO)/eco.sha
	@echo "tile: eco"
	@( $(TILE_OPENROAD) flow/tile/eco.tcl; echo $$? > $(TILE_ECO)/eco.rc ) 2>&1 | tee $(TILE_ECO)/eco.log | grep -E '^eco:|ERROR'
	@exit `cat $(TILE_ECO)/eco.rc`

# GDS, streamed as for the tile itself; the layer file finds its LEFs from the DEF's folder
$(TILE_ECO)/final.gds: $(TILE_ECO)/final.odb
	@echo "tile: eco gds"
	python3 $(TILE_KIT)/util/generate_klayout_tech.py --template $(TILE_KIT)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TILE_ECO)/klayout.lyt --reference-dir $(TILE_ECO) --lef-files $(TILE_LEFS) > $(TILE_ECO)/gds.log 2>&1
	klayout -zz -rd design_name=dwln_tile -rd in_def=$(TILE_ECO)/final.def -rd in_files="$(TILE_GDS)" \
	    -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(TILE_ECO)/klayout.lyt \
	    -r $(TILE_KIT)/util/def2stream.py >> $(TILE_ECO)/gds.log 2>&1 || { tail -n 20 $(TILE_ECO)/gds.log; exit 1; }
	@echo "tile: wrote $@"

tile-eco: $(TILE_ECO)/final.gds
