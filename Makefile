SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
TIME := env time -f 'Elapsed %e s, peak memory %M KB'

.PHONY: FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stage's stamp holds the hashes of its inputs and settings and is rewritten only
# when they change, so a stage reruns on changed content and never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# farrow_tile

TILE := build/farrow_tile
TILE_ORFS_RESULTS := $(TILE)/results/asap7/farrow_tile/base
TILE_RTL := rtl/farrow_tile.v rtl/farrow_tap.v rtl/farrow_phase.v rtl/clock_gate.v rtl/ffe_params.vh
TILE_COMMON := flow/common/asap7.tcl flow/tile/settings.tcl flow/tile/func.sdc

# The platform sets its own DONT_USE_CELLS, so ours must come from the command line.
# DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TILE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_OPENROAD := TILE_BUILD=$(TILE) $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: tile-views tile-synth tile-floorplan tile-scan tile-pdn tile-global-place tile-place \
	tile-placed-views tile-cts tile-route tile-detail-route tile-eco tile-final tile-gds tile-handoff \
	tile-image tile-check tile-check-selftest tile-elaborate

tile-elaborate:
	$(YOSYS) -q -p 'read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_verilog -sv -Irtl $(filter %.v,$(TILE_RTL)); hierarchy -check -top farrow_tile; proc'

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-scan: $(TILE)/scan.odb
tile-pdn: $(TILE)/pdn.odb
tile-global-place: $(TILE)/global_place.odb
tile-place: $(TILE)/placed.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/global_route.odb
tile-detail-route: $(TILE)/routed.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds

$(TILE)/synth.sum: $(TILE_RTL) flow/tile/config.mk flow/tile/func.sdc FORCE
	$(call stamp,$(FLOW_HOME) $(TILE_DONT_USE))

$(TILE)/synth.v: $(TILE)/synth.sum
	mkdir -p $(TILE)/logs
	$(TILE_ORFS) clean_synth
	$(TIME) $(TILE_ORFS) synth 2>&1 | tee $(TILE)/logs/synth.log
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages, each from the database of the one before
define tile_stage
$(TILE)/$(1).sum: $(TILE)/$(2) $(TILE_COMMON) flow/tile/$(1).tcl $(4) FORCE
	$$(call stamp,$(OPENROAD) $(SKIP_SETUP_REPAIR))

$(TILE)/$(3): $(TILE)/$(1).sum
	mkdir -p $(TILE)/logs
	$(TILE_OPENROAD) flow/tile/$(1).tcl 2>&1 | tee $(TILE)/logs/$(1).log
endef

$(eval $(call tile_stage,floorplan,synth.v,floorplan.odb))
$(eval $(call tile_stage,scan,floorplan.odb,scan.odb))
$(eval $(call tile_stage,pdn,scan.odb,pdn.odb))
$(eval $(call tile_stage,global_place,pdn.odb,global_place.odb))
$(eval $(call tile_stage,detail_place,global_place.odb,placed.odb))

$(eval $(call tile_stage,cts,placed.odb,cts.odb,flow/tile/backend.tcl))
$(eval $(call tile_stage,global_route,cts.odb,global_route.odb,flow/tile/backend.tcl))
$(eval $(call tile_stage,detail_route,global_route.odb,routed.odb,flow/tile/backend.tcl))
$(eval $(call tile_stage,eco,routed.odb,eco.odb,flow/tile/backend.tcl flow/common/route_retry.tcl))
$(eval $(call tile_stage,finish,eco.odb,final.odb,flow/tile/backend.tcl flow/top/settings.tcl))

TILE_CORNERS := slow typical fast
TILE_FINAL := $(TILE)/final.def $(TILE)/final.v $(TILE)/final_pg.v $(TILE)/final.sdc \
	$(TILE)/power_sources.toml $(foreach corner,$(TILE_CORNERS),$(TILE)/final_$(corner).spef)
$(TILE_FINAL): $(TILE)/final.odb

# GDS: the final DEF streamed with the kit's layer map and cell layouts. The LEF paths
# in the technology file count from the DEF's folder.
TILE_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_GDS_LEFS) --reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt $(TILE_GDS_CELLS)
	$(TIME) klayout -zz -rd design_name=farrow_tile -rd in_def=$(TILE)/final.def \
		-rd in_files="$(TILE_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(TILE)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/gds.log

# Views for the top: the abstract, and a timing model per corner, from the routed tile
# with its extracted parasitics
$(TILE)/views.sum: $(TILE)/final.odb $(foreach corner,$(TILE_CORNERS),$(TILE)/final_$(corner).spef) \
	$(TILE_COMMON) flow/tile/views.tcl FORCE
	$(call stamp,$(OPENROAD))

$(TILE)/farrow_tile_%.lib: $(TILE)/views.sum
	VIEW_CORNER=$* $(TILE_OPENROAD) flow/tile/views.tcl 2>&1 | tee $(TILE)/logs/views_$*.log

$(TILE)/farrow_tile.lef: $(TILE)/farrow_tile_slow.lib

# Views of the placed tile, for the landing checks and a top started before the tile
# is routed
$(TILE)/placed_views/farrow_tile_%.lib: $(TILE)/placed.odb $(TILE_COMMON) flow/tile/views.tcl
	VIEW_SOURCE=placed VIEW_CORNER=$* $(TILE_OPENROAD) flow/tile/views.tcl 2>&1 \
		| tee $(TILE)/logs/placed_views_$*.log

$(TILE)/placed_views/farrow_tile.lef: $(TILE)/placed_views/farrow_tile_slow.lib

tile-placed-views: $(TILE)/placed_views/farrow_tile.lef \
	$(foreach corner,$(TILE_CORNERS),$(TILE)/placed_views/farrow_tile_$(corner).lib)

tile-views: $(TILE)/farrow_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/farrow_tile_$(corner).lib)

# Hand-off: layout, abstract, timing views, netlists, parasitics and constraints
tile-handoff: tile-views $(TILE)/final.gds $(TILE_FINAL)

# Picture and floorplan check
$(TILE)/placed.png: $(TILE)/placed.odb flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py $(TILE)/placed.def $@

tile-image: $(TILE)/placed.png

tile-check: $(TILE)/placed.odb
	CHECK_ODB=$(TILE)/placed.odb $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# The check must reject a tile whose window pin has moved to the east edge.
tile-check-selftest: $(TILE)/placed.odb
	GOOD_ODB=$(TILE)/placed.odb BAD_ODB=$(TILE)/pin_moved.odb \
		$(OPENROAD) -exit -no_init flow/tile/pin_moved.tcl
	if CHECK_ODB=$(TILE)/pin_moved.odb $(OPENROAD) -exit -no_init flow/check_floorplan.tcl \
		> $(TILE)/logs/check_pin_moved.log 2>&1; then \
		echo "floorplan check passed a moved pin"; exit 1; fi
	grep 'FAIL  pin sides: {win_data\[0\] (not on the west edge)}' $(TILE)/logs/check_pin_moved.log

# Vt recovery of the closed tile
include flow/tile/vt.mk

# Equivalence of the rebuilt fetch scheduler with its former form
include tests/equivalence/equivalence.mk

# ---------------------------------------------------------------------------
# floating_ffe

TOP := build/floating_ffe
TOP_ORFS_RESULTS := $(TOP)/results/asap7/floating_ffe/base
TOP_RTL := rtl/floating_ffe.v rtl/sample_buffer.v rtl/sram_2p_64x64.v rtl/fetch_scheduler.v \
	rtl/tap_scheduler.v rtl/read_choice.v rtl/word_queue.v rtl/window_rotator.v rtl/window_transport.v \
	rtl/pipe_delay.v rtl/ffe_control.v rtl/apb_regfile.v rtl/config_core.v rtl/lms_engine.v \
	rtl/reset_sync.v rtl/sync_2ff.v rtl/clock_gate.v rtl/ffe_params.vh

# Tile abstract, as the tile flow writes it; another can be named on the command line.
TILE_LEF ?= $(TILE)/farrow_tile.lef
TILE_LIB_SLOW ?= $(TILE)/farrow_tile_slow.lib
TILE_LIB_FAST ?= $(TILE)/farrow_tile_fast.lib
TOP_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
TOP_COMMON := flow/common/asap7.tcl flow/top/settings.tcl flow/top/views.tcl flow/top/capacity.tcl \
	flow/top/func.sdc $(TOP_VIEWS)

TOP_DONT_USE := $(TILE_DONT_USE)
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB=$(abspath $(TILE_LIB_SLOW))
TOP_OPENROAD := TOP_BUILD=$(TOP) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
	TILE_LIB_FAST=$(TILE_LIB_FAST) QT_QPA_PLATFORM=offscreen $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: top-synth top-floorplan top-scan top-pdn top-global-place top-place top-grt top-check \
	top-check-selftest

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/placed.odb
top-grt: $(TOP)/global_route.odb

$(TOP)/synth.sum: $(TOP_RTL) flow/top/config.mk flow/top/func.sdc $(TILE_LEF) $(TILE_LIB_SLOW) FORCE
	$(call stamp,$(FLOW_HOME) $(TOP_DONT_USE) $(THREADS))

$(TOP)/synth.v: $(TOP)/synth.sum
	mkdir -p $(TOP)/logs
	$(TOP_ORFS) clean_synth
	$(TIME) $(TOP_ORFS) synth 2>&1 | tee $(TOP)/logs/synth.log
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages, each from the database of the one before. Global route runs with
# the GUI offscreen, which takes its pictures.
define top_stage
$(TOP)/$(1).sum: $(TOP)/$(2) $(TOP_COMMON) flow/top/$(1).tcl FORCE
	$$(call stamp,$(OPENROAD) $(THREADS) $(SKIP_SETUP_REPAIR))

$(TOP)/$(3): $(TOP)/$(1).sum
	mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) $(4) flow/top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,floorplan,synth.v,floorplan.odb))
$(eval $(call top_stage,scan,floorplan.odb,scan.odb))
$(eval $(call top_stage,pdn,scan.odb,pdn.odb))
$(eval $(call top_stage,global_place,pdn.odb,global_place.odb))
$(eval $(call top_stage,detail_place,global_place.odb,placed.odb))

# Global route probe of the placed top, with its congestion map
.PHONY: top-route-probe
top-route-probe: $(TOP)/placed.odb
	mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) -gui flow/top/route_probe.tcl 2>&1 | tee $(TOP)/logs/route_probe.log

# Routing budget of the west end by cut, from the global route
.PHONY: top-route-budget
top-route-budget: $(TOP)/global_route.odb
	$(TOP_OPENROAD) flow/top/route_budget.tcl 2>&1 | tee $(TOP)/logs/route_budget.log

# Cells and flops of each unit from the synthesized netlists, and with UNIT_FINAL the placed cells by kind
.PHONY: unit-counts
unit-counts:
	$(PYTHON_EXE) flow/common/unit_counts.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM $(or $(UNIT_NETLISTS),$(TILE)/synth.v $(TOP)/synth.v) $(if $(UNIT_FINAL),--final $(UNIT_FINAL))

# Detailed-route violations by region, layer and kind
.PHONY: top-route-violations
top-route-violations:
	$(TOP_OPENROAD) flow/top/route_violations.tcl 2>&1 | tee $(TOP)/logs/route_violations.log

# Floorplan check
top-check: $(TOP)/placed.odb
	CHECK_ODB=$(TOP)/placed.odb $(OPENROAD) -exit -no_init flow/top/check_floorplan.tcl

# The check must reject a top with one SRAM turned back to face west.
top-check-selftest: $(TOP)/placed.odb
	GOOD_ODB=$(TOP)/placed.odb BAD_ODB=$(TOP)/sram_turned.odb \
		$(OPENROAD) -exit -no_init flow/top/check_selftest.tcl
	if CHECK_ODB=$(TOP)/sram_turned.odb $(OPENROAD) -exit -no_init flow/top/check_floorplan.tcl \
		> $(TOP)/logs/check_sram_turned.log 2>&1; then \
		echo "floorplan check passed a turned SRAM"; exit 1; fi
	grep 'FAIL  SRAMs: .* R0 FIRM' $(TOP)/logs/check_sram_turned.log

# The clock-tree stage restitches the scan chains. The sign-off's equivalence check,
# run on its database, shows that the restitch left the logic alone (top-48's tree
# failed it on 17 registers and a tile input).
.PHONY: top-cts-equiv
top-cts-equiv: $(TOP)/cts.odb
	mkdir -p $(TOP)/cts_equiv
	ln -sf ../cts.odb $(TOP)/cts_equiv/final.odb
	ln -sf ../synth.v $(TOP)/cts_equiv/synth.v
	signoff run -j $(THREADS) signoff/floating_ffe.toml -D top=$(TOP)/cts_equiv -D tile=$(dir $(TILE_LEF)) \
		--only equiv --out build/signoff/cts_equiv

# Back end: clock tree from the placed top, then detailed route from the global route,
# fill and the final database
.PHONY: top-cts top-detail-route top-eco top-final top-gds top-views top-handoff

top-cts: $(TOP)/cts.odb
top-detail-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

define top_backend_stage
$(TOP)/$(1).sum: $(TOP)/$(2) $(TOP_COMMON) flow/top/backend.tcl flow/top/clock_balance.tcl flow/top/$(1).tcl $(6) FORCE
	$$(call stamp,$(OPENROAD) $(THREADS) $(SKIP_SETUP_REPAIR) $(5))

$(TOP)/$(3): $(TOP)/$(1).sum
	mkdir -p $(TOP)/logs
	$(TOP_OPENROAD) $(4) flow/top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_backend_stage,cts,placed.odb,cts.odb))
$(eval $(call top_backend_stage,global_route,cts.odb,global_route.odb,-gui))
# ROUTE_VIOLATIONS_ALLOWED=1 keeps a route with violations as routed.odb, for a first
# pass that must reach the layout and the sign-off, and DETAIL_ROUTE_ITERATIONS=N
# stops the router after N rounds (flow/top/detail_route.tcl).
$(eval $(call top_backend_stage,detail_route,global_route.odb,routed.odb,,$(ROUTE_VIOLATIONS_ALLOWED) $(DETAIL_ROUTE_ITERATIONS)))
$(eval $(call top_backend_stage,eco,routed.odb,eco.odb,,$(ROUTE_VIOLATIONS_ALLOWED) $(DETAIL_ROUTE_ITERATIONS),flow/top/shift.sdc flow/common/route_retry.tcl))
$(eval $(call top_backend_stage,finish,eco.odb,final.odb))

TOP_CORNERS := slow typical fast
TOP_FINAL := $(TOP)/final.def $(TOP)/final.v $(TOP)/final_pg.v $(TOP)/final.sdc \
	$(foreach corner,$(TOP_CORNERS),$(TOP)/final_$(corner).spef)
$(TOP_FINAL): $(TOP)/final.odb

# GDS: the final DEF streamed with the kit's cell layouts and the tile's. The SRAM has
# no layout in the kit and stays an empty cell. TILE_GDS= on the command line streams
# the top without the tile's layout, whose cells then stay empty too.
TILE_GDS ?= $(TILE)/final.gds
TOP_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
TOP_KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_EMPTY := fakeregfile_64x64$(if $(TILE_GDS),,|farrow_tile)

$(TOP)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TILE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_KIT_LEFS) $(TILE_LEF) --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(TOP_KIT_GDS) $(TILE_GDS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' $(TIME) klayout -zz -rd design_name=floating_ffe \
		-rd in_def=$(TOP)/final.def -rd in_files="$(TOP_KIT_GDS) $(TILE_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log

# Views for the chip: the abstract, and a timing model per corner, each corner in a
# session of its own
TILE_LIB_TYPICAL ?= $(TILE)/farrow_tile_typical.lib

$(TOP)/views.sum: $(TOP)/final.odb $(foreach corner,$(TOP_CORNERS),$(TOP)/final_$(corner).spef) \
	$(TOP_COMMON) $(TILE_LIB_TYPICAL) flow/top/handoff.tcl FORCE
	$(call stamp,$(OPENROAD))

$(TOP)/floating_ffe_%.lib: $(TOP)/views.sum
	VIEW_CORNER=$* TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) $(TOP_OPENROAD) flow/top/handoff.tcl 2>&1 \
		| tee $(TOP)/logs/views_$*.log

$(TOP)/floating_ffe.lef: $(TOP)/floating_ffe_slow.lib

top-views: $(TOP)/floating_ffe.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/floating_ffe_$(corner).lib)

# Hand-off: layout, abstract, timing views, netlists, parasitics and constraints
top-handoff: top-views $(TOP)/final.gds $(TOP_FINAL)

# Vt recovery of the closed top
include flow/top/vt.mk

# Product: the Vt-recovered top with the Vt-recovered tile, as the release signs it off
PRODUCT := build/product
PRODUCT_COPIES := synth.v final.odb final.gds power_sources.toml

.PHONY: product
product: top-vt-handoff $(addprefix $(PRODUCT)/,$(PRODUCT_COPIES))

$(addprefix $(PRODUCT)/,$(PRODUCT_COPIES)): $(PRODUCT)/%: $(TOP_VT)/%
	mkdir -p $(PRODUCT)
	cp $< $@

# ---------------------------------------------------------------------------
# Own checks: scan shift, flat timing and the targets that signoff does not measure
# They judge the databases that exist and build none, so a stale stamp never starts
# a placement here. Name the routed databases on the command line once they exist,
# for example CHECK_TILE_ODB=build/farrow_tile/final.odb.

CHECKS := build/checks
CHECK_THREADS := 3
CHECK_TILE_ODB ?= $(TILE)/placed.odb
CHECK_TOP_ODB ?= $(TOP)/placed.odb
CHECK_OPENROAD := $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
TILE_SIGNOFF_OUT ?= build/signoff/farrow_tile
TOP_SIGNOFF_OUT ?= build/signoff/floating_ffe
BENCH_REPORT ?= $(TOP_SIGNOFF_OUT)/report.json

.PHONY: check-netlists check-views scan-shift-tile scan-shift-top scan-shift-selftest flat-timing \
	flat-timing-dry flat-timing-selftest targets targets-selftest latency latency-selftest checks

# Netlists without taps, and parasitics estimated from placement for the dry run
check-netlists:
	mkdir -p $(CHECKS)
	VIEW_ODB=$(CHECK_TILE_ODB) VIEW_NETLIST=$(CHECKS)/farrow_tile.v \
		$(CHECK_OPENROAD) tests/placed_views/write_views.tcl > $(CHECKS)/netlist_tile.log 2>&1
	VIEW_ODB=$(CHECK_TOP_ODB) VIEW_NETLIST=$(CHECKS)/floating_ffe.v \
		$(CHECK_OPENROAD) tests/placed_views/write_views.tcl > $(CHECKS)/netlist_top.log 2>&1

check-views:
	mkdir -p $(CHECKS)
	VIEW_ODB=$(CHECK_TILE_ODB) VIEW_NETLIST=$(CHECKS)/farrow_tile.v VIEW_SPEF=$(CHECKS)/farrow_tile \
		$(CHECK_OPENROAD) tests/placed_views/write_views.tcl > $(CHECKS)/views_tile.log 2>&1
	VIEW_ODB=$(CHECK_TOP_ODB) VIEW_NETLIST=$(CHECKS)/floating_ffe.v VIEW_SPEF=$(CHECKS)/floating_ffe \
		$(CHECK_OPENROAD) tests/placed_views/write_views.tcl > $(CHECKS)/views_top.log 2>&1

# Scan shift through every chain
scan-shift-tile: check-netlists
	THREADS=$(CHECK_THREADS) BUILD_DIR=$(CHECKS)/scan_tile tests/scan_shift/run.sh farrow_tile $(CHECKS)/farrow_tile.v

scan-shift-top: check-netlists
	THREADS=$(CHECK_THREADS) BUILD_DIR=$(CHECKS)/scan_top SCAN_MODELS=rtl/fakeregfile_64x64.v \
		tests/scan_shift/run.sh floating_ffe $(CHECKS)/floating_ffe.v $(CHECKS)/farrow_tile.v

# The check must reject a tile netlist with one chain link cut.
scan-shift-selftest: check-netlists
	CUT_NETLIST=$(CHECKS)/farrow_tile.v CUT_OUTPUT=$(CHECKS)/farrow_tile_cut.v \
		$(CHECK_OPENROAD) tests/scan_shift/cut_link.tcl > $(CHECKS)/cut_link.log 2>&1
	if THREADS=$(CHECK_THREADS) BUILD_DIR=$(CHECKS)/scan_cut tests/scan_shift/run.sh farrow_tile \
		$(CHECKS)/farrow_tile_cut.v > $(CHECKS)/scan_cut.log 2>&1; then \
		echo "scan shift check passed a cut chain"; exit 1; fi
	grep '^FAIL  chain [0-9]*: 0 scan inputs or scan_out ports after flop' $(CHECKS)/scan_cut.log
	grep 'no shift of scan_in reaches scan_out: FAIL' $(CHECKS)/scan_cut.log

# Flat timing, one corner a session. The dry run reads the placed databases with
# parasitics estimated from placement and ideal clocks, and judges no slack. Any
# other run takes its port budget references from the sign-off's timing record.
define flat_timing
	FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(2) FLAT_TILE_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_TILE_SPEF=$(5) \
		FLAT_REPORT=$(CHECKS)/$(6) FLAT_DRY_RUN=$(7) FLAT_REFERENCE=$(8) \
		$(TIME) sta -no_init -exit -threads $(CHECK_THREADS) tests/flat_timing/flat_timing.tcl
endef

# The sign-off names its parasitics and timing records by its corners: SS for slow, FF for fast.
flat-timing:
	mkdir -p $(CHECKS)
	status=0; for pair in slow:SS fast:FF; do corner=$${pair%%:*}; spef=$${pair##*:}; \
		$(call flat_timing,$$corner,$(TOP_SIGNOFF_OUT)/layout/final.v,$(TILE_SIGNOFF_OUT)/layout/final.v,$(TOP_SIGNOFF_OUT)/parasitics/$$spef.spef,$(TILE_SIGNOFF_OUT)/parasitics/$$spef.spef,flat_timing,0,$(TOP_SIGNOFF_OUT)/timing/func/$$spef/sta.tsv) \
		2>&1 | tee $(CHECKS)/flat_timing_$$corner.log || status=1; done; exit $$status

flat-timing-dry: check-views
	status=0; for corner in slow fast; do \
		$(call flat_timing,$$corner,$(CHECKS)/floating_ffe.v,$(CHECKS)/farrow_tile.v,$(CHECKS)/floating_ffe_$$corner.spef,$(CHECKS)/farrow_tile_$$corner.spef,flat_timing_dry,1) \
		2>&1 | tee $(CHECKS)/flat_timing_dry_$$corner.log || status=1; done; exit $$status

# The check must reject a run whose tile parasitics are missing, a sign-off record
# without a port budget reference, and a reference that the netlist lacks.
flat-timing-selftest: check-views
	if $(call flat_timing,slow,$(CHECKS)/floating_ffe.v,$(CHECKS)/farrow_tile.v,$(CHECKS)/floating_ffe_slow.spef,$(CHECKS)/missing.spef,flat_timing_missing,1) \
		> $(CHECKS)/flat_timing_missing.log 2>&1; then \
		echo "flat timing passed without the tile's parasitics"; exit 1; fi
	grep 'FAIL  inputs: missing $(CHECKS)/missing.spef' $(CHECKS)/flat_timing_missing.log
	if $(call flat_timing,slow,$(CHECKS)/floating_ffe.v,$(CHECKS)/farrow_tile.v,$(CHECKS)/floating_ffe_slow.spef,$(CHECKS)/farrow_tile_slow.spef,flat_timing_no_reference,0,tests/cases/flat_timing_no_reference.tsv) \
		> $(CHECKS)/flat_timing_no_reference.log 2>&1; then \
		echo "flat timing passed without the sign-off's reference pins"; exit 1; fi
	grep 'FAIL  reference clk: no reference line in tests/cases/flat_timing_no_reference.tsv' $(CHECKS)/flat_timing_no_reference.log
	if $(call flat_timing,slow,$(CHECKS)/floating_ffe.v,$(CHECKS)/farrow_tile.v,$(CHECKS)/floating_ffe_slow.spef,$(CHECKS)/farrow_tile_slow.spef,flat_timing_unknown_reference,0,tests/cases/flat_timing_unknown_reference.tsv) \
		> $(CHECKS)/flat_timing_unknown_reference.log 2>&1; then \
		echo "flat timing passed with a reference pin that the netlist lacks"; exit 1; fi
	grep 'FAIL  reference clk: no_such_register.*is not a pin of the flat netlist' $(CHECKS)/flat_timing_unknown_reference.log

# Targets of each level, each database in a session of its own
targets:
	status=0; for odb in $(CHECK_TILE_ODB) $(CHECK_TOP_ODB); do \
		TARGET_ODB=$$odb TARGET_BENCH=$(BENCH_REPORT) $(CHECK_OPENROAD) tests/targets/targets.tcl \
		| grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' || status=1; done; exit $$status

# The check must reject a tile whose RVT gates are all turned SLVT.
targets-selftest:
	mkdir -p $(CHECKS)
	SWAP_ODB=$(CHECK_TILE_ODB) SWAP_OUTPUT=$(CHECKS)/vt_swapped.odb \
		$(CHECK_OPENROAD) tests/targets/vt_swapped.tcl > $(CHECKS)/vt_swapped.log 2>&1
	if TARGET_ODB=$(CHECKS)/vt_swapped.odb $(CHECK_OPENROAD) tests/targets/targets.tcl \
		> $(CHECKS)/targets_vt_swapped.log 2>&1; then \
		echo "targets check passed a tile under the RVT share"; exit 1; fi
	grep 'FAIL  RVT share' $(CHECKS)/targets_vt_swapped.log

# Latencies alone, from the bench's vectors and its report, without a database
LATENCY := tclsh tests/targets/latency.tcl
LATENCY_CASE := tests/cases/saturation

latency:
	$(LATENCY) $(LATENCY_CASE) $(BENCH_REPORT)

# The check must pass a copy of the case moved to 19 cycles, and reject one at 20, one
# whose output words stay zero, one with a line cut short, a missing case and a
# missing bench report.
define latency_rejects
	if $(LATENCY) $(1) > $(CHECKS)/latency_$(2).log 2>&1; then echo "latency check passed $(3)"; exit 1; fi
	grep '^FAIL  floating latency: $(4)' $(CHECKS)/latency_$(2).log
endef

latency-selftest:
	mkdir -p $(CHECKS)
	for change in 19 20 none cut; do \
		tclsh tests/targets/latency_copy.tcl $(LATENCY_CASE) $$change $(CHECKS)/latency_$$change || exit 1; done
	$(LATENCY) $(CHECKS)/latency_19 > $(CHECKS)/latency_19.log 2>&1
	grep '^PASS  floating latency: 19 cycles' $(CHECKS)/latency_19.log
	$(call latency_rejects,$(CHECKS)/latency_20,20,20 cycles,20 cycles)
	$(call latency_rejects,$(CHECKS)/latency_none,none,a case without changed outputs,not measured: the ADC word of line [0-9]* changes no output)
	$(call latency_rejects,$(CHECKS)/latency_cut,cut,a line cut short,not measured: line [0-9]* of .* is not 121 hex digits)
	$(call latency_rejects,$(CHECKS)/no_such_case,missing,a missing case,not measured: $(CHECKS)/no_such_case/params.hex not found)
	$(call latency_rejects,$(CHECKS)/latency_19 $(CHECKS)/no_such_report.json,no_report,without a bench report,19 cycles .*no bench report)

checks: scan-shift-tile scan-shift-top flat-timing targets

# ---------------------------------------------------------------------------
# Hand-off to the chip: the Vt-recovered tile and the product top in one folder
# The tile's views are copies of its own stage outputs. Every view of the top is made
# from the database that HANDOFF_TOP_ODB names and the GDS beside it, so a top that
# has had its own Vt recovery is handed off by pointing the variable at it.

HANDOFF := build/handoff
HANDOFF_TOP_ODB ?= $(PRODUCT)/final.odb
HANDOFF_TOP_GDS := $(dir $(HANDOFF_TOP_ODB))final.gds
# The commit whose flow built the databases, for the manifest. Name it on the
# command line when they were built in another checkout.
HANDOFF_BUILD_COMMIT ?= $(shell git rev-parse --short HEAD)

HANDOFF_TILE_VIEWS := TILE_LEF=$(TILE_VT)/farrow_tile.lef TILE_LIB_SLOW=$(TILE_VT)/farrow_tile_slow.lib \
	TILE_LIB_FAST=$(TILE_VT)/farrow_tile_fast.lib TILE_LIB_TYPICAL=$(TILE_VT)/farrow_tile_typical.lib
HANDOFF_OPENROAD := $(TIME) $(OPENROAD) -exit -no_init -threads $(THREADS)
HANDOFF_TOP_OPENROAD := VIEW_ODB=$(HANDOFF_TOP_ODB) VIEW_DIR=$(HANDOFF) VIEW_NAME=floating_ffe \
	$(HANDOFF_TILE_VIEWS) $(HANDOFF_OPENROAD)

# Copies: hand-off name, then the stage output
HANDOFF_COPIES := farrow_tile.gds:$(TILE_VT)/final.gds farrow_tile.lef:$(TILE_VT)/farrow_tile.lef \
	farrow_tile.v:$(TILE_VT)/final.v farrow_tile_pg.v:$(TILE_VT)/final_pg.v \
	farrow_tile_func.sdc:$(TILE_VT)/final.sdc floating_ffe.gds:$(HANDOFF_TOP_GDS) \
	$(foreach corner,$(TILE_CORNERS),farrow_tile_$(corner).lib:$(TILE_VT)/farrow_tile_$(corner).lib \
		farrow_tile_$(corner).spef:$(TILE_VT)/final_$(corner).spef)

define handoff_copy
$(HANDOFF)/$(1): $(2)
	mkdir -p $(HANDOFF)
	cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))

# Tile constraints in shift; the function SDC is the finish stage's
$(HANDOFF)/farrow_tile_shift.sdc: $(TILE_VT)/final.odb $(TILE_COMMON) flow/tile/shift.sdc flow/common/mode_sdc.tcl
	mkdir -p $(HANDOFF)/logs
	SDC_LEVEL=tile SDC_MODE=shift SDC_ODB=$< SDC_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/common/mode_sdc.tcl 2>&1 \
		| tee $(HANDOFF)/logs/farrow_tile_shift_sdc.log

# Top netlists and parasitics
HANDOFF_TOP_SPEF := $(foreach corner,$(TOP_CORNERS),$(HANDOFF)/floating_ffe_$(corner).spef)

$(HANDOFF)/netlists.sum: $(HANDOFF_TOP_ODB) flow/common/asap7.tcl flow/top/settings.tcl flow/top/handoff.tcl FORCE
	$(call stamp,$(OPENROAD))

$(HANDOFF)/floating_ffe.v: $(HANDOFF)/netlists.sum
	mkdir -p $(HANDOFF)/logs
	VIEW_CORNER=netlists $(HANDOFF_TOP_OPENROAD) flow/top/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/floating_ffe_netlists.log

$(HANDOFF)/floating_ffe_pg.v $(HANDOFF_TOP_SPEF): $(HANDOFF)/floating_ffe.v

# Top abstract and timing views, each corner in a session of its own
$(HANDOFF)/views.sum: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(TILE_VT)/farrow_tile.lef \
	$(foreach corner,$(TILE_CORNERS),$(TILE_VT)/farrow_tile_$(corner).lib) \
	flow/common/asap7.tcl flow/top/settings.tcl flow/top/func.sdc flow/top/handoff.tcl FORCE
	$(call stamp,$(OPENROAD))

$(HANDOFF)/floating_ffe_%.lib: $(HANDOFF)/views.sum
	VIEW_CORNER=$* $(HANDOFF_TOP_OPENROAD) flow/top/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/floating_ffe_$*.log

$(HANDOFF)/floating_ffe.lef: $(HANDOFF)/floating_ffe_slow.lib

# Top constraints of each mode
$(HANDOFF)/floating_ffe_%.sdc: $(HANDOFF)/netlists.sum $(TILE_VT)/farrow_tile_slow.lib $(TILE_VT)/farrow_tile_fast.lib \
	flow/top/%.sdc flow/top/views.tcl flow/common/mode_sdc.tcl
	mkdir -p $(HANDOFF)/logs
	SDC_LEVEL=top SDC_MODE=$* SDC_ODB=$(HANDOFF_TOP_ODB) SDC_OUTPUT=$@ $(HANDOFF_TILE_VIEWS) $(HANDOFF_OPENROAD) \
		flow/common/mode_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/floating_ffe_$*_sdc.log

HANDOFF_VIEWS := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF)/$(word 1,$(subst :, ,$(copy)))) \
	$(HANDOFF)/farrow_tile_shift.sdc $(HANDOFF)/floating_ffe.v $(HANDOFF)/floating_ffe_pg.v $(HANDOFF_TOP_SPEF) \
	$(HANDOFF)/floating_ffe.lef $(foreach corner,$(TOP_CORNERS),$(HANDOFF)/floating_ffe_$(corner).lib) \
	$(HANDOFF)/floating_ffe_func.sdc $(HANDOFF)/floating_ffe_shift.sdc

# Manifest
HANDOFF_ROW = printf '%-25s %-7s %-60s %s\n'
HANDOFF_LOCAL_CHANGES = $(if $(shell git status --porcelain), (checkout with local changes))

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "Hand-off views of farrow_tile (Vt-recovered) and floating_ffe (product)"; echo; \
	echo "Manifest written at commit $(shell git rev-parse --short HEAD)$(HANDOFF_LOCAL_CHANGES)."; \
	echo "Make reruns a view whenever the content of its scripts changes, so the views follow that"; \
	echo "commit's scripts unless a stage was held back with make -o."; \
	echo "Databases built at commit $(HANDOFF_BUILD_COMMIT):"; \
	for odb in $(TILE_VT)/final.odb $(HANDOFF_TOP_ODB); do echo "  $$odb, sha256 $$(sha256sum $$odb | cut -c1-16)"; done; \
	echo; \
	$(HANDOFF_ROW) View Corner "Made from" Session; \
	$(HANDOFF_ROW) farrow_tile.gds "" "$(TILE_VT)/final.def with the kit's cell layouts" $(TILE_VT)/logs/gds.log; \
	$(HANDOFF_ROW) farrow_tile.lef "" $(TILE_VT)/final.odb $(TILE_VT)/logs/views_slow.log; \
	for corner in $(TILE_CORNERS); do $(HANDOFF_ROW) farrow_tile_$$corner.lib $$corner \
		"$(TILE_VT)/final.odb and final_$$corner.spef" $(TILE_VT)/logs/views_$$corner.log; done; \
	$(HANDOFF_ROW) farrow_tile.v "" "$(TILE_VT)/final.odb without taps and fill" $(TILE_VT)/logs/finish.log; \
	$(HANDOFF_ROW) farrow_tile_pg.v "" "$(TILE_VT)/final.odb with supplies and every cell" $(TILE_VT)/logs/finish.log; \
	for corner in $(TILE_CORNERS); do $(HANDOFF_ROW) farrow_tile_$$corner.spef $$corner \
		"extraction of $(TILE_VT)/final.odb" $(TILE_VT)/logs/finish.log; done; \
	$(HANDOFF_ROW) farrow_tile_func.sdc func "flow/tile/func.sdc on $(TILE_VT)/final.odb" $(TILE_VT)/logs/finish.log; \
	$(HANDOFF_ROW) farrow_tile_shift.sdc shift "flow/tile/shift.sdc on $(TILE_VT)/final.odb" \
		$(HANDOFF)/logs/farrow_tile_shift_sdc.log; \
	$(HANDOFF_ROW) floating_ffe.gds "" "$(HANDOFF_TOP_GDS) with the recovered tile's layout" \
		$(dir $(HANDOFF_TOP_GDS))logs/gds.log; \
	$(HANDOFF_ROW) floating_ffe.lef "" $(HANDOFF_TOP_ODB) $(HANDOFF)/logs/floating_ffe_slow.log; \
	for corner in $(TOP_CORNERS); do $(HANDOFF_ROW) floating_ffe_$$corner.lib $$corner \
		"$(HANDOFF_TOP_ODB) and floating_ffe_$$corner.spef" $(HANDOFF)/logs/floating_ffe_$$corner.log; done; \
	$(HANDOFF_ROW) floating_ffe.v "" "$(HANDOFF_TOP_ODB) without taps and fill" $(HANDOFF)/logs/floating_ffe_netlists.log; \
	$(HANDOFF_ROW) floating_ffe_pg.v "" "$(HANDOFF_TOP_ODB) with supplies and every cell" \
		$(HANDOFF)/logs/floating_ffe_netlists.log; \
	for corner in $(TOP_CORNERS); do $(HANDOFF_ROW) floating_ffe_$$corner.spef $$corner \
		"extraction of $(HANDOFF_TOP_ODB)" $(HANDOFF)/logs/floating_ffe_netlists.log; done; \
	for mode in func shift; do $(HANDOFF_ROW) floating_ffe_$$mode.sdc $$mode \
		"flow/top/$$mode.sdc on $(HANDOFF_TOP_ODB)" $(HANDOFF)/logs/floating_ffe_$${mode}_sdc.log; done; \
	echo; \
	echo "The corners are the kit's: slow is SS at 0.63 V and 100 C, typical TT at 0.70 V and 25 C, and"; \
	echo "fast FF at 0.77 V and 0 C. Each Liberty view was written in a session of its own, from the"; \
	echo "function SDC without the clock ports' driving cell. The kit has one set of extraction rules,"; \
	echo "so the three SPEF files of a level hold one extraction. The kit has no layout of"; \
	echo "fakeregfile_64x64, which stays an empty cell in floating_ffe.gds."; \
	echo; \
	echo "The SDCs are in ps and fF, as the kit's Liberty is, with each port budget's reference pin"; \
	echo "resolved on the database. write_sdc keeps no comments, so the reason for each exception"; \
	echo "stands in the flow's SDC of the same mode (flow/tile/*.sdc, flow/top/*.sdc)."; \
	echo; \
	echo "The SRAM has a typical view only, which every corner of the top reads under a 10% derate."; \
	echo "The top's Liberty views, whose clock arcs follow the register tree that also drives the SRAM"; \
	echo "clock pins, the reference pins of its SDCs, and every slack of a path through an SRAM rest on"; \
	echo "that view and are estimates, as is the top's power, which counts each SRAM by that view and"; \
	echo "the specification's 5 mW. The tile holds no SRAM, so none of its views rests on it."; \
	echo; \
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.new
	mv $@.new $@

# Read-back check
# Each level's abstract and netlists are read in fresh sessions: the one with supplies
# with the level's timing views, which must hold its cell with the abstract's pins,
# and the logical one with each mode's SDC. Both must link against the abstracts alone.
define check_views
	CHECK_DESIGN=$(1) CHECK_LEF=$(HANDOFF)/$(1).lef CHECK_NETLIST=$(2) CHECK_PHYSICAL=$(3) $(4) \
		$(HANDOFF_OPENROAD) flow/common/check_views.tcl 2>&1 | tee $(5)
endef
handoff_libs = CHECK_LIBS="$(foreach corner,$(TILE_CORNERS),$(1)_$(corner).lib)"
handoff_sdcs = CHECK_SDCS="$(foreach mode,func shift,$(1)_$(mode).sdc)"

HANDOFF_TOP_MACROS := CHECK_MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(HANDOFF)/farrow_tile.lef"
HANDOFF_TOP_MACRO_LIBS := CHECK_MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(HANDOFF)/farrow_tile_slow.lib"

.PHONY: handoff handoff-check handoff-check-selftest
handoff-check: $(HANDOFF_VIEWS)
	status=0; \
	$(call check_views,farrow_tile,$(HANDOFF)/farrow_tile.v,without,$(call handoff_sdcs,$(HANDOFF)/farrow_tile),$(HANDOFF)/logs/check_farrow_tile.log) || status=1; \
	$(call check_views,farrow_tile,$(HANDOFF)/farrow_tile_pg.v,with,$(call handoff_libs,$(HANDOFF)/farrow_tile),$(HANDOFF)/logs/check_farrow_tile_pg.log) || status=1; \
	$(call check_views,floating_ffe,$(HANDOFF)/floating_ffe.v,without,$(HANDOFF_TOP_MACROS) $(HANDOFF_TOP_MACRO_LIBS) $(call handoff_sdcs,$(HANDOFF)/floating_ffe),$(HANDOFF)/logs/check_floating_ffe.log) || status=1; \
	$(call check_views,floating_ffe,$(HANDOFF)/floating_ffe_pg.v,with,$(HANDOFF_TOP_MACROS) $(call handoff_libs,$(HANDOFF)/floating_ffe),$(HANDOFF)/logs/check_floating_ffe_pg.log) || status=1; \
	exit $$status

# The check must reject a tile whose slow timing view has lost its cell, and a function
# SDC whose reference pin the netlist lacks.
HANDOFF_BAD := build/handoff_selftest
handoff-check-selftest: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF)/farrow_tile_typical.lib $(HANDOFF)/farrow_tile_fast.lib $(HANDOFF)/farrow_tile_shift.sdc $(HANDOFF_BAD)
	sed 's/cell ("farrow_tile")/cell ("farrow_tile_renamed")/' $(HANDOFF)/farrow_tile_slow.lib > $(HANDOFF_BAD)/farrow_tile_slow.lib
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
		$(HANDOFF)/farrow_tile_func.sdc > $(HANDOFF_BAD)/farrow_tile_func.sdc
	if $(call check_views,farrow_tile,$(HANDOFF)/farrow_tile.v,without,$(call handoff_libs,$(HANDOFF_BAD)/farrow_tile),$(HANDOFF_BAD)/check_lib.log) \
		> /dev/null; then echo "hand-off check passed a timing view without its cell"; exit 1; fi
	grep 'FAIL  timing view $(HANDOFF_BAD)/farrow_tile_slow.lib: no cell farrow_tile' $(HANDOFF_BAD)/check_lib.log
	if $(call check_views,farrow_tile,$(HANDOFF)/farrow_tile.v,without,$(call handoff_sdcs,$(HANDOFF_BAD)/farrow_tile),$(HANDOFF_BAD)/check_sdc.log) \
		> /dev/null; then echo "hand-off check passed an SDC with a missing reference pin"; exit 1; fi
	grep "FAIL  constraints $(HANDOFF_BAD)/farrow_tile_func.sdc: .*pin 'no_such_register/CLK' not found" $(HANDOFF_BAD)/check_sdc.log

handoff: $(HANDOFF)/manifest.txt handoff-check

# ---------------------------------------------------------------------------
# Release: every level from a clean checkout to GDS, the Vt recovery ECOs included,
# then the sign-off runs and the own checks. The checks judge the product, which is
# the recovered top with the recovered tile. Every run and check goes on after a
# failure, so one pass lists every miss, and the target fails if any did. The sign-off
# runs use THREADS cores, as the stages do. A top whose route is not yet clean reaches the sign-off
# only with ROUTE_VIOLATIONS_ALLOWED=1 (and DETAIL_ROUTE_ITERATIONS=N to bound the
# router) on the command line, which the sub-makes inherit.

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory THREADS=$(THREADS) tile-handoff tile-vt-handoff top-handoff product handoff
	status=0; \
	signoff run -j $(THREADS) signoff/farrow_tile.toml --out $(TILE_SIGNOFF_OUT) || status=1; \
	signoff run -j $(THREADS) signoff/farrow_tile_vt.toml --out build/signoff/farrow_tile_vt || status=1; \
	signoff run -j $(THREADS) signoff/floating_ffe.toml --out $(TOP_SIGNOFF_OUT) || status=1; \
	signoff run -j $(THREADS) signoff/floating_ffe_vt.toml -D top=$(PRODUCT) \
		--out build/signoff/floating_ffe_vt || status=1; \
	$(MAKE) -k --no-print-directory CHECK_TILE_ODB=$(TILE_VT)/final.odb CHECK_TOP_ODB=$(PRODUCT)/final.odb \
		TILE_SIGNOFF_OUT=build/signoff/farrow_tile_vt TOP_SIGNOFF_OUT=build/signoff/floating_ffe_vt \
		checks || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Landing checks

.PHONY: ci gate-check delay-cap
# Clock gates' enables against the model, on RTL (the sign-off's bench may not reach inside)
gate-check:
	BUILD_DIR=build/gate_check tb/gate_check.sh

# The bench at three taps, which the sign-off's bench at the compiled two does not reach
delay-cap:
	BUILD_DIR=build/delay_cap tests/delay_cap/run.sh

ci:
	tests/ci.sh
