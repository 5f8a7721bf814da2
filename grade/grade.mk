# Release 2.0: the 1.0 GHz grade of release 1.1's engine, both levels implemented again

GRADE_TILE_DIR := build/ekf_tile_1ghz
GRADE_TOP_DIR := build/ekf_engine_1ghz
GRADE_PERIOD_NS := 1.0
GRADE_TILE_SDC := constraints/ekf_tile_1ghz.sdc
GRADE_TOP_SDC := constraints/ekf_engine_1ghz.sdc

# The grade's tree: the sources of release 1.1 with the status-word patch applied, then the grade's
# own timing patches (grade/*.patch) in the order of their names. rtl/ stays at release 1.0.
GRADE_TREE := $(GRADE_TOP_DIR)/tree
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SOURCES := $(sort $(ECO1_SOURCES) $(wildcard tests/cases/tile/*.hex) designs/ekf_tile.json)
GRADE_TILE_RTL := $(TILE_RTL:%=$(GRADE_TREE)/%)
GRADE_TOP_RTL := $(TOP_RTL:%=$(GRADE_TREE)/%)

.PHONY: grade-tree synth-tile-2.0 floorplan-tile-2.0 place-tile-2.0 route-tile-2.0 eco-tile-2.0 gds-tile-2.0 \
	views-tile-2.0 synth-top-2.0

$(GRADE_TOP_DIR)/tree.sha: FORCE
	$(call stamp,$(GRADE_SOURCES) $(ECO1_PATCH) $(GRADE_PATCHES) grade/design.py,tree $(GRADE_PERIOD_NS))

$(GRADE_TOP_DIR)/design.json $(GRADE_TILE_DIR)/design.json &: $(GRADE_TOP_DIR)/tree.sha
	@echo "grade: patched tree"
	@rm -rf $(GRADE_TREE) && mkdir -p $(GRADE_TREE) $(GRADE_TILE_DIR)
	@tar -cf - $(GRADE_SOURCES) | tar -xf - -C $(GRADE_TREE)
	@for patch in $(ECO1_PATCH) $(GRADE_PATCHES); do \
		patch -p1 -s -d $(GRADE_TREE) < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@python3 grade/design.py $(GRADE_TREE) design.json $(GRADE_TOP_DIR)/design.json $(GRADE_PERIOD_NS) $(GRADE_TOP_SDC)
	@python3 grade/design.py $(GRADE_TREE) designs/ekf_tile.json $(GRADE_TILE_DIR)/design.json $(GRADE_PERIOD_NS) $(GRADE_TILE_SDC)

grade-tree: $(GRADE_TOP_DIR)/design.json

# A stage's session: the level's run script with the grade's settings read over release 1.0's.
GRADE_TILE_SETTINGS := flow/ekf_tile/settings_1ghz.tcl
GRADE_TILE_LAYOUT := $(TILE_LAYOUT) flow/ekf_tile/run_corners.tcl $(GRADE_TILE_SETTINGS) flow/grade.tcl

# $(call grade_stage,folder,log,script,stages[,corners])
define grade_stage
	@GRADE_SETTINGS=$(GRADE_TILE_SETTINGS) STAGES="$(4)" $(if $(5),CORNERS="$(5)" TREE_OPTIONS="$(ROUTER_TREE_OPTIONS)") \
		$(ROUTER_RUN) -log $(1)/$(2).log $(3) > /dev/null || { tail -20 $(1)/$(2).log; exit 1; }
endef

# tile synthesis at the grade's period
GRADE_TILE_SYNTH = $(SYNTHESIS_RUN) $(GRADE_TILE_SYNTH_EFFORT) -top ekf_tile -out $(GRADE_TILE_DIR) -sdc $(GRADE_TILE_SDC) \
	$(GRADE_TILE_RTL)

$(GRADE_TILE_DIR)/synth.sha: $(GRADE_TOP_DIR)/design.json FORCE
	$(call stamp,$(GRADE_TILE_RTL) $(GRADE_TILE_SDC) tools/synth.tcl,$(GRADE_TILE_SYNTH))

$(GRADE_TILE_DIR)/synth.v: $(GRADE_TILE_DIR)/synth.sha
	@echo "synthesis: ekf_tile, release 2.0"
	@$(GRADE_TILE_SYNTH) > $(GRADE_TILE_DIR)/synth.log 2>&1 || { tail -20 $(GRADE_TILE_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(GRADE_TILE_DIR)/synth_results.txt

synth-tile-2.0: $(GRADE_TILE_DIR)/synth.v

# tile floorplan, as release 1.0's
$(GRADE_TILE_DIR)/floorplan.sha: $(GRADE_TILE_DIR)/synth.v FORCE
	$(call stamp,$< $(GRADE_TILE_SDC) $(GRADE_TILE_LAYOUT) $(TILE_FLOORPLAN_STAGES:%=flow/ekf_tile/%.tcl),$(ROUTER_RUN) $(TILE_FLOORPLAN_STAGES))

$(GRADE_TILE_DIR)/5_scan_swap.odb: $(GRADE_TILE_DIR)/floorplan.sha
	@echo "floorplan: ekf_tile, release 2.0"
	$(call grade_stage,$(GRADE_TILE_DIR),floorplan,flow/ekf_tile/run.tcl,$(TILE_FLOORPLAN_STAGES))
	@grep -E '^(floorplan|pins|scan swap):' $(GRADE_TILE_DIR)/floorplan.log

floorplan-tile-2.0: $(GRADE_TILE_DIR)/5_scan_swap.odb

# tile placement: release 1.0's stages with the spare cells after the scan chains, and the SLVT swap
# on the placed netlist
GRADE_TILE_PLACE_STAGES = global_place scan_stitch spares detail_place slvt_place

$(GRADE_TILE_DIR)/place.sha: $(GRADE_TILE_DIR)/5_scan_swap.odb FORCE
	$(call stamp,$< $(GRADE_TILE_SDC) $(GRADE_TILE_LAYOUT) $(GRADE_TILE_PLACE_STAGES:%=flow/ekf_tile/%.tcl),$(ROUTER_RUN) $(GRADE_TILE_PLACE_STAGES))

$(GRADE_TILE_DIR)/8_detail_place.odb: $(GRADE_TILE_DIR)/place.sha
	@echo "placement: ekf_tile, release 2.0"
	$(call grade_stage,$(GRADE_TILE_DIR),place,flow/ekf_tile/run.tcl,$(GRADE_TILE_PLACE_STAGES))
	@grep -E '^(scan stitch: chain|spares: [0-9]+ groups|worst slack|tns|placed:|slvt swap)' $(GRADE_TILE_DIR)/place.log

place-tile-2.0: $(GRADE_TILE_DIR)/8_detail_place.odb

# clock tree, the SLVT swap behind it, global and detailed route
GRADE_TILE_ROUTE_STAGES = cts slvt_tree global_route detail_route

$(GRADE_TILE_DIR)/route.sha: $(GRADE_TILE_DIR)/8_detail_place.odb FORCE
	$(call stamp,$< $(GRADE_TILE_SDC) $(GRADE_TILE_LAYOUT) $(GRADE_TILE_ROUTE_STAGES:%=flow/ekf_tile/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TILE_ROUTE_STAGES) $(TILE_REPAIR_CORNERS) $(ROUTER_TREE_OPTIONS))

$(GRADE_TILE_DIR)/11_detail_route.odb: $(GRADE_TILE_DIR)/route.sha
	@echo "routing: ekf_tile, release 2.0"
	$(call grade_stage,$(GRADE_TILE_DIR),route,flow/ekf_tile/run_corners.tcl,$(GRADE_TILE_ROUTE_STAGES),$(TILE_REPAIR_CORNERS))
	@grep -E '^(clock tree|insertion delay|slvt swap|global route|detailed route)' $(GRADE_TILE_DIR)/route.log

route-tile-2.0: $(GRADE_TILE_DIR)/11_detail_route.odb

# the scripted ECO on the routed tile, as release 1.0's
$(GRADE_TILE_DIR)/eco.sha: $(GRADE_TILE_DIR)/11_detail_route.odb FORCE
	$(call stamp,$< $(GRADE_TILE_SDC) $(GRADE_TILE_LAYOUT) flow/ekf_tile/eco.tcl,$(ROUTER_RUN) eco $(TILE_REPAIR_CORNERS))

$(GRADE_TILE_DIR)/11_eco.odb: $(GRADE_TILE_DIR)/eco.sha
	@echo "eco: ekf_tile, release 2.0"
	$(call grade_stage,$(GRADE_TILE_DIR),eco,flow/ekf_tile/run_corners.tcl,eco,$(TILE_REPAIR_CORNERS))
	@grep -E '^eco:' $(GRADE_TILE_DIR)/eco.log

eco-tile-2.0: $(GRADE_TILE_DIR)/11_eco.odb

# fillers, final DEF and netlist, timing on extracted wires
$(GRADE_TILE_DIR)/finish.sha: $(GRADE_TILE_DIR)/11_eco.odb FORCE
	$(call stamp,$< $(GRADE_TILE_LAYOUT) flow/ekf_tile/finish.tcl,$(ROUTER_RUN) finish $(TILE_REPAIR_CORNERS))

$(GRADE_TILE_DIR)/final.def: $(GRADE_TILE_DIR)/finish.sha
	@echo "fill: ekf_tile, release 2.0"
	$(call grade_stage,$(GRADE_TILE_DIR),finish,flow/ekf_tile/run_corners.tcl,finish,$(TILE_REPAIR_CORNERS))
	@grep -E '^(final|insertion delay):' $(GRADE_TILE_DIR)/finish.log
	@grep -q '^final: 0 routing violations, 0 nets' $(GRADE_TILE_DIR)/finish.log \
		|| { echo "fill: the routed tile has violations"; exit 1; }

# GDS with the SLVT cells' layouts beside LVT's and RVT's
GRADE_LEFS = $(TILE_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_CELL_GDS = $(TILE_CELL_GDS) $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(GRADE_TILE_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GRADE_LEFS) --reference-dir $(GRADE_TILE_DIR)

$(GRADE_TILE_DIR)/final.gds: $(GRADE_TILE_DIR)/final.def $(GRADE_TILE_DIR)/klayout.lyt flow/ekf_tile/gds_pins.py
	@echo "gds: ekf_tile, release 2.0"
	@klayout -zz -rd design_name=ekf_tile -rd in_def=$(GRADE_TILE_DIR)/final.def -rd in_files="$(GRADE_CELL_GDS)" \
		-rd seal_file= -rd out_file=$(GRADE_TILE_DIR)/merged.gds -rd tech_file=$(GRADE_TILE_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(GRADE_TILE_DIR)/gds.log 2>&1 || { tail -20 $(GRADE_TILE_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(GRADE_TILE_DIR)/gds.log
	@$(PYTHON_EXE) flow/ekf_tile/gds_pins.py $(GRADE_TILE_DIR)/merged.gds $@ ekf_tile

gds-tile-2.0: $(GRADE_TILE_DIR)/final.gds

# Views for the top, each corner's in a session of its own, from constraints without drivers
GRADE_TILE_VIEWS = $(GRADE_TILE_DIR)/views

$(GRADE_TILE_VIEWS)/ekf_tile.sdc: $(GRADE_TILE_SDC)
	@mkdir -p $(@D)
	@grep -v 'set_driving_cell' $< > $@

$(GRADE_TILE_VIEWS)/ekf_tile_%.lib: $(GRADE_TILE_DIR)/final.def $(GRADE_TILE_VIEWS)/ekf_tile.sdc flow/ekf_tile/views.tcl
	@echo "timing view: ekf_tile at $*, release 2.0"
	$(call grade_stage,$(GRADE_TILE_VIEWS),views_$*,flow/ekf_tile/run_corners.tcl,views,$*)
	@grep -E '^view:' $(GRADE_TILE_VIEWS)/views_$*.log

$(GRADE_TILE_VIEWS)/ekf_tile.lef: $(GRADE_TILE_DIR)/final.def flow/ekf_tile/abstract.tcl
	@echo "abstract: ekf_tile, release 2.0"
	@mkdir -p $(@D)
	$(call grade_stage,$(GRADE_TILE_VIEWS),abstract,flow/ekf_tile/run_corners.tcl,abstract,tt)

views-tile-2.0: $(GRADE_TILE_VIEWS)/ekf_tile.lef $(TILE_VIEW_CORNERS:%=$(GRADE_TILE_VIEWS)/ekf_tile_%.lib)

# The top's copies of the grade's tile views, which its layout reads from its own folder
GRADE_TOP_TILE_VIEWS = $(GRADE_TOP_DIR)/ekf_tile.lef $(GRADE_TOP_DIR)/ekf_tile_ss.lib $(GRADE_TOP_DIR)/ekf_tile_ff.lib

$(GRADE_TOP_DIR)/ekf_tile.lef: $(GRADE_TILE_VIEWS)/ekf_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_TOP_DIR)/ekf_tile_%.lib: $(GRADE_TILE_VIEWS)/ekf_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# top synthesis at the grade's period, with the grade's tile as a hard block
GRADE_TOP_SYNTH = $(SYNTHESIS_RUN) $(TOP_SYNTH_EFFORT) -top ekf_engine -out $(GRADE_TOP_DIR) -sdc $(GRADE_TOP_SDC) \
	-blackbox ekf_tile -macro_lib $(GRADE_TOP_DIR)/ekf_tile_ss.lib \
	-macro_lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib -macro_lef $(PLATFORM)/lef/fakeram_256x64.lef $(GRADE_TOP_RTL)

$(GRADE_TOP_DIR)/synth.sha: $(GRADE_TOP_DIR)/design.json $(GRADE_TOP_DIR)/ekf_tile_ss.lib FORCE
	$(call stamp,$(GRADE_TOP_RTL) $(GRADE_TOP_DIR)/ekf_tile_ss.lib $(GRADE_TOP_SDC) tools/synth.tcl,$(GRADE_TOP_SYNTH))

$(GRADE_TOP_DIR)/synth.v: $(GRADE_TOP_DIR)/synth.sha
	@echo "synthesis: ekf_engine, release 2.0"
	@$(GRADE_TOP_SYNTH) > $(GRADE_TOP_DIR)/synth.log 2>&1 || { tail -20 $(GRADE_TOP_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(GRADE_TOP_DIR)/synth_results.txt

synth-top-2.0: $(GRADE_TOP_DIR)/synth.v

# engine layout: release 1.0's stages with the grade's settings, spare cells after the scan chains,
# and SLVT swaps after placement and behind the tree
GRADE_TOP_SETTINGS := flow/ekf_engine/settings_1ghz.tcl
GRADE_TOP_LAYOUT := $(TOP_LAYOUT) $(GRADE_TOP_SETTINGS) flow/grade.tcl
GRADE_TOP_CLOCKS := flow/ekf_engine/tile_clocks.tcl
GRADE_TOP_PLACE_STAGES = global_place scan_stitch spares detail_place slvt_place
GRADE_TOP_ROUTE_STAGES = cts slvt_tree global_route

# $(call grade_top_stage,log,stages[,corners])
define grade_top_stage
	@ENGINE_BUILD=$(GRADE_TOP_DIR) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) STAGES="$(2)" \
		$(if $(3),CORNERS="$(3)" TREE_OPTIONS="$(ROUTER_TREE_OPTIONS)" ROUTE_OPTIONS="$(ROUTER_ROUTE_OPTIONS)") \
		$(ROUTER_RUN) -log $(GRADE_TOP_DIR)/$(1).log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(GRADE_TOP_DIR)/$(1).log; exit 1; }
endef

$(GRADE_TOP_DIR)/floorplan.sha: $(GRADE_TOP_DIR)/synth.v $(GRADE_TOP_TILE_VIEWS) FORCE
	$(call stamp,$< $(GRADE_TOP_TILE_VIEWS) $(GRADE_TOP_SDC) $(GRADE_TOP_LAYOUT) $(TOP_FLOORPLAN_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(TOP_FLOORPLAN_STAGES))

$(GRADE_TOP_DIR)/6_scan_swap.odb: $(GRADE_TOP_DIR)/floorplan.sha
	@echo "floorplan: ekf_engine, release 2.0"
	$(call grade_top_stage,floorplan,$(TOP_FLOORPLAN_STAGES))
	@grep -E '^(floorplan:|macros: region|pins:|taps:|power:|scan swap:)' $(GRADE_TOP_DIR)/floorplan.log

floorplan-top-2.0: $(GRADE_TOP_DIR)/6_scan_swap.odb

$(GRADE_TOP_DIR)/place.sha: $(GRADE_TOP_DIR)/6_scan_swap.odb FORCE
	$(call stamp,$< $(GRADE_TOP_SDC) $(GRADE_TOP_LAYOUT) $(GRADE_TOP_PLACE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_PLACE_STAGES))

$(GRADE_TOP_DIR)/9_detail_place.odb: $(GRADE_TOP_DIR)/place.sha
	@echo "placement: ekf_engine, release 2.0"
	$(call grade_top_stage,place,$(GRADE_TOP_PLACE_STAGES))
	@grep -E '^(scan stitch: [0-9]|spares: [0-9]+ groups|worst slack|tns|placed:|slvt swap)' $(GRADE_TOP_DIR)/place.log

place-top-2.0: $(GRADE_TOP_DIR)/9_detail_place.odb

# clock tree with the tile clock pins brought to one arrival, SLVT swap, global route
$(GRADE_TOP_DIR)/route.sha: $(GRADE_TOP_DIR)/9_detail_place.odb FORCE
	$(call stamp,$< $(GRADE_TOP_TILE_VIEWS) $(GRADE_TOP_SDC) $(GRADE_TOP_LAYOUT) $(GRADE_TOP_CLOCKS) $(GRADE_TOP_ROUTE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_ROUTE_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_TREE_OPTIONS))

$(GRADE_TOP_DIR)/11_global_route.odb: $(GRADE_TOP_DIR)/route.sha
	@echo "clock tree and global route: ekf_engine, release 2.0"
	$(call grade_top_stage,route,$(GRADE_TOP_ROUTE_STAGES),$(TOP_REPAIR_CORNERS))
	@grep -E '^(clock tree|tree|tile clocks|slvt swap|global route)' $(GRADE_TOP_DIR)/route.log

global-route-top-2.0: $(GRADE_TOP_DIR)/11_global_route.odb

$(GRADE_TOP_DIR)/detail_route.sha: $(GRADE_TOP_DIR)/11_global_route.odb FORCE
	$(call stamp,$< $(GRADE_TOP_LAYOUT) flow/ekf_engine/detail_route.tcl tools/tools.mk,$(ROUTER_RUN) detail_route $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(GRADE_TOP_DIR)/12_detail_route.odb: $(GRADE_TOP_DIR)/detail_route.sha
	@echo "detailed route: ekf_engine, release 2.0"
	$(call grade_top_stage,detail_route,detail_route,$(TOP_REPAIR_CORNERS))
	@grep -E '^detailed route' $(GRADE_TOP_DIR)/detail_route.log

route-top-2.0: $(GRADE_TOP_DIR)/12_detail_route.odb

# the scripted ECO on the routed top: the tile clock pins trimmed on the extracted wires, then
# release 1.0's repair of what the extraction misses
GRADE_TOP_ECO_STAGES = tile_clocks_eco eco

$(GRADE_TOP_DIR)/eco.sha: $(GRADE_TOP_DIR)/12_detail_route.odb FORCE
	$(call stamp,$< $(GRADE_TOP_TILE_VIEWS) $(GRADE_TOP_SDC) $(GRADE_TOP_LAYOUT) $(GRADE_TOP_CLOCKS) $(GRADE_TOP_ECO_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_ECO_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(GRADE_TOP_DIR)/12_eco.odb: $(GRADE_TOP_DIR)/eco.sha
	@echo "eco: ekf_engine, release 2.0"
	$(call grade_top_stage,eco,$(GRADE_TOP_ECO_STAGES),$(TOP_REPAIR_CORNERS))
	@grep -E '^(eco:|tile clocks)' $(GRADE_TOP_DIR)/eco.log

eco-top-2.0: $(GRADE_TOP_DIR)/12_eco.odb

$(GRADE_TOP_DIR)/finish.sha: $(GRADE_TOP_DIR)/12_eco.odb FORCE
	$(call stamp,$< $(GRADE_TOP_LAYOUT) flow/ekf_engine/finish.tcl,$(ROUTER_RUN) finish $(TOP_REPAIR_CORNERS))

$(GRADE_TOP_DIR)/final.def: $(GRADE_TOP_DIR)/finish.sha
	@echo "fill: ekf_engine, release 2.0"
	$(call grade_top_stage,finish,finish,$(TOP_REPAIR_CORNERS))
	@grep -E '^final: ([0-9]|ss|ff)' $(GRADE_TOP_DIR)/finish.log

# GDS of the top, merged with the grade's tile as 1.0's is with its own
$(GRADE_TOP_DIR)/ekf_tile_merge.gds: $(GRADE_TILE_DIR)/final.gds flow/ekf_engine/tile_gds.py
	@$(PYTHON_EXE) flow/ekf_engine/tile_gds.py $< $@ ekf_tile

GRADE_TOP_LEFS = $(GRADE_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(GRADE_TOP_DIR)/ekf_tile.lef
GRADE_TOP_CELL_GDS = $(GRADE_CELL_GDS) $(GRADE_TOP_DIR)/ekf_tile_merge.gds

$(GRADE_TOP_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(GRADE_TOP_DIR)/ekf_tile.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GRADE_TOP_LEFS) --reference-dir $(GRADE_TOP_DIR)

$(GRADE_TOP_DIR)/final.gds: $(GRADE_TOP_DIR)/final.def $(GRADE_TOP_DIR)/klayout.lyt $(GRADE_TOP_DIR)/ekf_tile_merge.gds
	@echo "gds: ekf_engine, release 2.0"
	@GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=ekf_engine -rd in_def=$(GRADE_TOP_DIR)/final.def \
		-rd in_files="$(GRADE_TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(GRADE_TOP_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(GRADE_TOP_DIR)/gds.log 2>&1 \
		|| { tail -20 $(GRADE_TOP_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(GRADE_TOP_DIR)/gds.log

gds-top-2.0: $(GRADE_TOP_DIR)/final.gds
	@grep -q '^final: 0 routing violations, 0 nets' $(GRADE_TOP_DIR)/finish.log \
		|| { echo "gds: the routed engine has violations"; exit 1; }

# Layout and floorplan pictures of both levels for the README
doc/images/2.0/ekf_tile.png: $(GRADE_TILE_DIR)/final.def flow/ekf_tile/image.tcl
	@echo "image: ekf_tile, release 2.0"
	@mkdir -p $(@D)
	@TILE_DEF=$< TILE_IMAGE=$(GRADE_TILE_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads $(THREADS) flow/ekf_tile/image.tcl > $(GRADE_TILE_DIR)/image.log 2>&1 \
		|| { tail -20 $(GRADE_TILE_DIR)/image.log; exit 1; }
	@test -s $(GRADE_TILE_DIR)/layout.png || { echo "image: no picture was written"; exit 1; }
	@convert $(GRADE_TILE_DIR)/layout.png -colors 32 PNG8:$@

doc/images/2.0/ekf_engine.png: $(GRADE_TOP_DIR)/final.def flow/ekf_engine/image.tcl
	@echo "image: ekf_engine, release 2.0"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(GRADE_TOP_DIR) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) ENGINE_IMAGE=$(GRADE_TOP_DIR)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/ekf_engine/image.tcl \
		> $(GRADE_TOP_DIR)/image.log 2>&1 || { tail -20 $(GRADE_TOP_DIR)/image.log; exit 1; }
	@test -s $(GRADE_TOP_DIR)/layout.png || { echo "image: no picture was written"; exit 1; }
	@convert $(GRADE_TOP_DIR)/layout.png -colors 32 PNG8:$@

# The floorplan pictures draw the placed DEFs, with only the spare groups of the cells.
doc/images/2.0/ekf_tile_floorplan.png: $(GRADE_TILE_DIR)/8_detail_place.def flow/ekf_tile/floorplan_image.tcl flow/spares_image.tcl
	@echo "image: ekf_tile floorplan, release 2.0"
	@mkdir -p $(@D)
	@TILE_DEF=$< TILE_IMAGE=$(GRADE_TILE_DIR)/floorplan_image.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads 2 flow/ekf_tile/floorplan_image.tcl > $(GRADE_TILE_DIR)/floorplan_image.log 2>&1 \
		|| { tail -20 $(GRADE_TILE_DIR)/floorplan_image.log; exit 1; }
	@grep '^image: ' $(GRADE_TILE_DIR)/floorplan_image.log
	@convert $(GRADE_TILE_DIR)/floorplan_image.png -colors 32 PNG8:$@

doc/images/2.0/ekf_engine_floorplan.png: $(GRADE_TOP_DIR)/9_detail_place.def flow/ekf_engine/floorplan_image.tcl flow/spares_image.tcl
	@echo "image: ekf_engine floorplan, release 2.0"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(GRADE_TOP_DIR) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) SPARES_DEF=$< \
		FLOORPLAN_IMAGE=$(GRADE_TOP_DIR)/floorplan_image.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads 2 flow/ekf_engine/floorplan_image.tcl > $(GRADE_TOP_DIR)/floorplan_image.log 2>&1 \
		|| { tail -20 $(GRADE_TOP_DIR)/floorplan_image.log; exit 1; }
	@grep '^image: ' $(GRADE_TOP_DIR)/floorplan_image.log
	@convert $(GRADE_TOP_DIR)/floorplan_image.png -colors 32 PNG8:$@

image-2.0: doc/images/2.0/ekf_tile.png doc/images/2.0/ekf_engine.png doc/images/2.0/ekf_tile_floorplan.png \
	doc/images/2.0/ekf_engine_floorplan.png

# Sign-off of release 2.0: the grade's tile first, since the top's levels check reads its run.
.PHONY: signoff-2.0 signoff-tile-2.0 signoff-top-2.0 gds-top-2.0 image-2.0 floorplan-top-2.0 place-top-2.0 \
	global-route-top-2.0 route-top-2.0 eco-top-2.0

signoff-2.0: signoff-tile-2.0 signoff-top-2.0

signoff-tile-2.0: gds-tile-2.0 views-tile-2.0 handoff-tile-2.0
	signoff run signoff/ekf_tile_1ghz.toml -j $(THREADS)

signoff-top-2.0: signoff-tile-2.0 gds-top-2.0 handoff-engine-2.0
	signoff run signoff/ekf_engine_1ghz.toml -j $(THREADS)
