# floating_ffe Vt recovery

TOP_VT := build/top_vt
TOP_VT_TILE_VIEWS := $(TILE_VT)/farrow_tile.lef $(TILE_VT)/farrow_tile_slow.lib $(TILE_VT)/farrow_tile_fast.lib
TOP_VT_COMMON := flow/common/asap7.tcl flow/top/settings.tcl flow/top/views.tcl flow/top/capacity.tcl \
	flow/top/backend.tcl flow/top/func.sdc $(TOP_VT_TILE_VIEWS)
TOP_VT_OPENROAD := TOP_BUILD=$(TOP_VT) TILE_LEF=$(TILE_VT)/farrow_tile.lef TILE_LIB_SLOW=$(TILE_VT)/farrow_tile_slow.lib \
	TILE_LIB_FAST=$(TILE_VT)/farrow_tile_fast.lib TILE_LIB_TYPICAL=$(TILE_VT)/farrow_tile_typical.lib \
	QT_QPA_PLATFORM=offscreen $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: top-vt top-vt-final top-vt-gds top-vt-views top-vt-handoff

top-vt: $(TOP_VT)/vt.odb
top-vt-final: $(TOP_VT)/final.odb
top-vt-gds: $(TOP_VT)/final.gds

# Closed top, as its finish stage left it
$(TOP_VT)/closed.odb: $(TOP)/final.odb
	mkdir -p $(TOP_VT)/logs
	cp $< $@

$(TOP_VT)/closed_%.spef: $(TOP)/final_%.spef
	mkdir -p $(TOP_VT)/logs
	cp $< $@

# The sign-off compares the final netlist with the top's synthesized one.
$(TOP_VT)/synth.v: $(TOP)/synth.v
	mkdir -p $(TOP_VT)/logs
	cp $< $@

# Swaps by slack on the closed database, timed with the recovered tile's views
$(TOP_VT)/vt.sum: $(TOP_VT)/closed.odb $(TOP_VT)/closed_slow.spef $(TOP_VT)/closed_fast.spef \
	$(TOP_VT_COMMON) flow/top/shift.sdc flow/common/vt.tcl flow/top/vt.tcl FORCE
	$(call stamp,$(OPENROAD) $(THREADS))

$(TOP_VT)/vt.odb: $(TOP_VT)/vt.sum
	mkdir -p $(TOP_VT)/logs
	$(TOP_VT_OPENROAD) flow/top/vt.tcl 2>&1 | tee $(TOP_VT)/logs/vt.log

# Fill, final database, netlists, parasitics, bumps and drop by the top's finish
# stage, which reads eco.odb
$(TOP_VT)/eco.odb: $(TOP_VT)/vt.odb
	ln -sf vt.odb $@

$(TOP_VT)/finish.sum: $(TOP_VT)/eco.odb $(TOP_VT_COMMON) flow/top/finish.tcl FORCE
	$(call stamp,$(OPENROAD) $(THREADS))

$(TOP_VT)/final.odb: $(TOP_VT)/finish.sum
	$(TOP_VT_OPENROAD) flow/top/finish.tcl 2>&1 | tee $(TOP_VT)/logs/finish.log

TOP_VT_FINAL := $(TOP_VT)/final.def $(TOP_VT)/final.v $(TOP_VT)/final_pg.v $(TOP_VT)/final.sdc \
	$(TOP_VT)/power_sources.toml $(foreach corner,$(TOP_CORNERS),$(TOP_VT)/final_$(corner).spef)
$(TOP_VT_FINAL): $(TOP_VT)/final.odb

# GDS with the recovered tile's layout. The cells keep their footprints and the wires
# are untouched, so only the cell references change.
$(TOP_VT)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TILE_VT)/farrow_tile.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_KIT_LEFS) $(TILE_VT)/farrow_tile.lef --reference-dir $(TOP_VT)

$(TOP_VT)/final.gds: $(TOP_VT)/final.def $(TOP_VT)/klayout.lyt $(TOP_KIT_GDS) $(TILE_VT)/final.gds
	GDS_ALLOW_EMPTY='fakeregfile_64x64' $(TIME) klayout -zz -rd design_name=floating_ffe \
		-rd in_def=$(TOP_VT)/final.def -rd in_files="$(TOP_KIT_GDS) $(TILE_VT)/final.gds" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP_VT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_VT)/logs/gds.log

# Views for the chip, each corner in a session of its own
$(TOP_VT)/views.sum: $(TOP_VT)/final.odb $(foreach corner,$(TOP_CORNERS),$(TOP_VT)/final_$(corner).spef) \
	$(TOP_VT_COMMON) $(TILE_VT)/farrow_tile_typical.lib flow/top/handoff.tcl FORCE
	$(call stamp,$(OPENROAD))

$(TOP_VT)/floating_ffe_%.lib: $(TOP_VT)/views.sum
	VIEW_CORNER=$* $(TOP_VT_OPENROAD) flow/top/handoff.tcl 2>&1 | tee $(TOP_VT)/logs/views_$*.log

$(TOP_VT)/floating_ffe.lef: $(TOP_VT)/floating_ffe_slow.lib

top-vt-views: $(TOP_VT)/floating_ffe.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VT)/floating_ffe_$(corner).lib)

# Hand-off of the recovered top
top-vt-handoff: top-vt-views $(TOP_VT)/final.gds $(TOP_VT_FINAL) $(TOP_VT)/synth.v
