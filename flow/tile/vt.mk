# farrow_tile Vt recovery

TILE_VT := build/tile_vt
TILE_VT_OPENROAD := TILE_BUILD=$(TILE_VT) $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: tile-vt tile-vt-final tile-vt-gds tile-vt-views tile-vt-handoff

tile-vt: $(TILE_VT)/vt.odb
tile-vt-final: $(TILE_VT)/final.odb
tile-vt-gds: $(TILE_VT)/final.gds

# Closed tile, as its finish stage left it
$(TILE_VT)/closed.odb: $(TILE)/final.odb
	mkdir -p $(TILE_VT)/logs
	cp $< $@

$(TILE_VT)/closed_%.spef: $(TILE)/final_%.spef
	mkdir -p $(TILE_VT)/logs
	cp $< $@

# The sign-off compares the final netlist with the tile's synthesized one.
$(TILE_VT)/synth.v: $(TILE)/synth.v
	mkdir -p $(TILE_VT)/logs
	cp $< $@

# Swaps by slack on the closed database
$(TILE_VT)/vt.sum: $(TILE_VT)/closed.odb $(TILE_VT)/closed_slow.spef $(TILE_VT)/closed_fast.spef \
	$(TILE_COMMON) flow/tile/shift.sdc flow/tile/backend.tcl flow/common/vt.tcl flow/tile/vt.tcl FORCE
	$(call stamp,$(OPENROAD) $(THREADS))

$(TILE_VT)/vt.odb: $(TILE_VT)/vt.sum
	mkdir -p $(TILE_VT)/logs
	$(TILE_VT_OPENROAD) flow/tile/vt.tcl 2>&1 | tee $(TILE_VT)/logs/vt.log

# Fill, final database, netlists, parasitics and feed points by the tile's finish stage
$(TILE_VT)/finish.sum: $(TILE_VT)/vt.odb $(TILE_COMMON) flow/tile/backend.tcl flow/tile/finish.tcl \
	flow/top/settings.tcl FORCE
	$(call stamp,$(OPENROAD) $(THREADS))

$(TILE_VT)/final.odb: $(TILE_VT)/finish.sum
	FINISH_SOURCE=vt $(TILE_VT_OPENROAD) flow/tile/finish.tcl 2>&1 | tee $(TILE_VT)/logs/finish.log

TILE_VT_FINAL := $(TILE_VT)/final.def $(TILE_VT)/final.v $(TILE_VT)/final_pg.v $(TILE_VT)/final.sdc \
	$(TILE_VT)/power_sources.toml $(foreach corner,$(TILE_CORNERS),$(TILE_VT)/final_$(corner).spef)
$(TILE_VT_FINAL): $(TILE_VT)/final.odb

# GDS, streamed as the tile's own. The cells keep their footprints and the wires are
# untouched, so only the cell references change.
$(TILE_VT)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_GDS_LEFS) --reference-dir $(TILE_VT)

$(TILE_VT)/final.gds: $(TILE_VT)/final.def $(TILE_VT)/klayout.lyt $(TILE_GDS_CELLS)
	$(TIME) klayout -zz -rd design_name=farrow_tile -rd in_def=$(TILE_VT)/final.def \
		-rd in_files="$(TILE_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(TILE_VT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_VT)/logs/gds.log

# Views for the top, each corner in a session of its own
$(TILE_VT)/views.sum: $(TILE_VT)/final.odb $(foreach corner,$(TILE_CORNERS),$(TILE_VT)/final_$(corner).spef) \
	$(TILE_COMMON) flow/tile/views.tcl FORCE
	$(call stamp,$(OPENROAD) $(THREADS))

$(TILE_VT)/farrow_tile_%.lib: $(TILE_VT)/views.sum
	VIEW_CORNER=$* $(TILE_VT_OPENROAD) flow/tile/views.tcl 2>&1 | tee $(TILE_VT)/logs/views_$*.log

$(TILE_VT)/farrow_tile.lef: $(TILE_VT)/farrow_tile_slow.lib

tile-vt-views: $(TILE_VT)/farrow_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VT)/farrow_tile_$(corner).lib)

# Hand-off of the recovered tile
tile-vt-handoff: tile-vt-views $(TILE_VT)/final.gds $(TILE_VT_FINAL) $(TILE_VT)/synth.v
