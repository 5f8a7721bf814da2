# Engine layout rules

TOP_LAYOUT = flow/ekf_engine/run.tcl flow/ekf_engine/settings.tcl flow/ekf_engine/setup.tcl flow/common.tcl
TOP_FLOORPLAN_STAGES = floorplan macros pins taps power scan_swap
TOP_PLACE_STAGES = global_place scan_stitch detail_place
TOP_TILE_VIEWS = $(TOP_DIR)/ekf_tile.lef $(TOP_DIR)/ekf_tile_ss.lib $(TOP_DIR)/ekf_tile_ff.lib

.PHONY: tile-views floorplan-top place-top check-floorplan

# The tile's abstract and timing models come from its routed layout, so that the top routes around
# every layer the tile uses and times the tile with its own clock tree. Continuous integration, which
# stops at placement, points TILE_VIEW_SOURCE at views of the placed tile.
TILE_VIEW_SOURCE ?= $(TILE_DIR)/views

$(TOP_DIR)/ekf_tile.lef: $(TILE_VIEW_SOURCE)/ekf_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_DIR)/ekf_tile_%.lib: $(TILE_VIEW_SOURCE)/ekf_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

tile-views: $(TOP_TILE_VIEWS)

# engine floorplan: outline, macros, pins, taps, power grid and scan flops
$(TOP_DIR)/floorplan.sha: $(TOP_DIR)/synth.v $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$< $(TOP_TILE_VIEWS) constraints/ekf_engine.sdc $(TOP_LAYOUT) $(TOP_FLOORPLAN_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(TOP_FLOORPLAN_STAGES))

$(TOP_DIR)/6_scan_swap.odb: $(TOP_DIR)/floorplan.sha
	@echo "floorplan: ekf_engine"
	@ENGINE_BUILD=$(TOP_DIR) STAGES="$(TOP_FLOORPLAN_STAGES)" $(ROUTER_RUN) -log $(TOP_DIR)/floorplan.log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(TOP_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan:|macros: region|pins:|taps:|power:|scan swap:)' $(TOP_DIR)/floorplan.log

floorplan-top: $(TOP_DIR)/6_scan_swap.odb

# engine placement: global placement, scan chains, repair and detailed placement
$(TOP_DIR)/place.sha: $(TOP_DIR)/6_scan_swap.odb FORCE
	$(call stamp,$< constraints/ekf_engine.sdc $(TOP_LAYOUT) $(TOP_PLACE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(TOP_PLACE_STAGES))

$(TOP_DIR)/9_detail_place.odb: $(TOP_DIR)/place.sha
	@echo "placement: ekf_engine"
	@ENGINE_BUILD=$(TOP_DIR) STAGES="$(TOP_PLACE_STAGES)" $(ROUTER_RUN) -log $(TOP_DIR)/place.log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(TOP_DIR)/place.log; exit 1; }
	@grep -E '^(scan stitch: [0-9]|worst slack|tns|placed:)' $(TOP_DIR)/place.log

place-top: $(TOP_DIR)/9_detail_place.odb

# floorplan and scan targets of both placed levels
# A release after an ECO names its engine's database in FLOORPLAN_ENGINE and builds no stage.
check-floorplan: $(TILE_DIR)/8_detail_place.odb $(TOP_DIR)/9_detail_place.odb
check-floorplan: FLOORPLAN_ENGINE = ENGINE_BUILD=$(TOP_DIR)

check-floorplan check-floorplan-1.1:
	FLOORPLAN_LEVEL=ekf_tile $(ROUTER_RUN) scripts/check_floorplan.tcl
	$(FLOORPLAN_ENGINE) FLOORPLAN_LEVEL=ekf_engine $(ROUTER_RUN) scripts/check_floorplan.tcl

# The stages from the clock tree on are timed at the slow and fast corners together, so that hold
# repair at the fast one keeps setup at the slow one.
TOP_ROUTE_STAGES = cts global_route
TOP_REPAIR_CORNERS = ss ff

.PHONY: global-route-top route-top eco-top gds-top image-top image-floorplan-top

# clock tree, global route with repair and antennas
# The tool include may give the tree builder options of the router's own (ROUTER_TREE_OPTIONS).
$(TOP_DIR)/route.sha: $(TOP_DIR)/9_detail_place.odb FORCE
	$(call stamp,$< $(TOP_TILE_VIEWS) constraints/ekf_engine.sdc $(TOP_LAYOUT) $(TOP_ROUTE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(TOP_ROUTE_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_TREE_OPTIONS))

$(TOP_DIR)/11_global_route.odb: $(TOP_DIR)/route.sha
	@echo "clock tree and global route: ekf_engine"
	@ENGINE_BUILD=$(TOP_DIR) STAGES="$(TOP_ROUTE_STAGES)" CORNERS="$(TOP_REPAIR_CORNERS)" TREE_OPTIONS="$(ROUTER_TREE_OPTIONS)" \
		$(ROUTER_RUN) -log $(TOP_DIR)/route.log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(TOP_DIR)/route.log; exit 1; }
	@grep -E '^(clock tree|tree|global route)' $(TOP_DIR)/route.log

global-route-top: $(TOP_DIR)/11_global_route.odb

# detailed route
# The tool include may give the detailed router options of the router's own (ROUTER_ROUTE_OPTIONS).
$(TOP_DIR)/detail_route.sha: $(TOP_DIR)/11_global_route.odb FORCE
	$(call stamp,$< $(TOP_LAYOUT) flow/ekf_engine/detail_route.tcl tools/tools.mk,$(ROUTER_RUN) detail_route $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(TOP_DIR)/12_detail_route.odb: $(TOP_DIR)/detail_route.sha
	@echo "detailed route: ekf_engine"
	@ENGINE_BUILD=$(TOP_DIR) STAGES=detail_route CORNERS="$(TOP_REPAIR_CORNERS)" ROUTE_OPTIONS="$(ROUTER_ROUTE_OPTIONS)" \
		$(ROUTER_RUN) -log $(TOP_DIR)/detail_route.log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(TOP_DIR)/detail_route.log; exit 1; }
	@grep -E '^detailed route' $(TOP_DIR)/detail_route.log

route-top: $(TOP_DIR)/12_detail_route.odb

# Repair what the extracted wires miss, setup at SS or hold at FF, and route the changes with the
# detailed route's options. A layout that meets both is passed on unchanged.
$(TOP_DIR)/eco.sha: $(TOP_DIR)/12_detail_route.odb FORCE
	$(call stamp,$< $(TOP_TILE_VIEWS) constraints/ekf_engine.sdc $(TOP_LAYOUT) flow/ekf_engine/eco.tcl tools/tools.mk,$(ROUTER_RUN) eco $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(TOP_DIR)/12_eco.odb: $(TOP_DIR)/eco.sha
	@echo "eco: ekf_engine"
	@ENGINE_BUILD=$(TOP_DIR) STAGES=eco CORNERS="$(TOP_REPAIR_CORNERS)" ROUTE_OPTIONS="$(ROUTER_ROUTE_OPTIONS)" \
		$(ROUTER_RUN) -log $(TOP_DIR)/eco.log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(TOP_DIR)/eco.log; exit 1; }
	@grep -E '^eco:' $(TOP_DIR)/eco.log

eco-top: $(TOP_DIR)/12_eco.odb

# fillers, final DEF and netlist, and timing on extracted wires
$(TOP_DIR)/finish.sha: $(TOP_DIR)/12_eco.odb FORCE
	$(call stamp,$< $(TOP_LAYOUT) flow/ekf_engine/finish.tcl,$(ROUTER_RUN) finish $(TOP_REPAIR_CORNERS))

$(TOP_DIR)/final.def: $(TOP_DIR)/finish.sha
	@echo "fill: ekf_engine"
	@ENGINE_BUILD=$(TOP_DIR) STAGES=finish CORNERS="$(TOP_REPAIR_CORNERS)" $(ROUTER_RUN) -log $(TOP_DIR)/finish.log \
		flow/ekf_engine/run.tcl > /dev/null || { tail -20 $(TOP_DIR)/finish.log; exit 1; }
	@grep -E '^final: ([0-9]|ss|ff)' $(TOP_DIR)/finish.log

# GDS: KLayout streams the routed DEF out with the kit's cell layouts and the routed tile's. Its
# technology file names the LEFs relative to the DEF's folder, so a copy is made for this folder.
# The kit's SRAM is an abstract without a layout, so its cells stay empty.
TOP_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef $(TOP_DIR)/ekf_tile.lef
TOP_CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(TOP_DIR)/ekf_tile_merge.gds

# The merge reads each GDS into one layout, where cells of one name add up. The tile's copy for the
# merge holds only its own cell's shapes, so that the kit's cells inside it are drawn once.
$(TOP_DIR)/ekf_tile_merge.gds: $(TILE_DIR)/final.gds flow/ekf_engine/tile_gds.py
	@$(PYTHON_EXE) flow/ekf_engine/tile_gds.py $< $@ ekf_tile

$(TOP_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(TOP_DIR)/ekf_tile.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt $(TOP_DIR)/ekf_tile_merge.gds
	@echo "gds: ekf_engine"
	@GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=ekf_engine -rd in_def=$(TOP_DIR)/final.def \
		-rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(TOP_DIR)/gds.log

# The GDS is written whatever the router left, so that its faults can be looked at, but the target
# fails on any violation.
gds-top: $(TOP_DIR)/final.gds
	@grep -q '^final: 0 routing violations, 0 nets' $(TOP_DIR)/finish.log \
		|| { echo "gds: the routed engine has violations"; exit 1; }

# Layout picture for the README: OpenROAD draws the routed DEF, and the colours are cut to 32 to
# keep the file small.
doc/images/ekf_engine.png: $(TOP_DIR)/final.def flow/ekf_engine/image.tcl
	@echo "image: ekf_engine"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(TOP_DIR) ENGINE_IMAGE=$(TOP_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads $(THREADS) flow/ekf_engine/image.tcl > $(TOP_DIR)/image.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/image.log; exit 1; }
	@test -s $(TOP_DIR)/layout.png || { echo "image: no picture was written"; exit 1; }
	@convert $(TOP_DIR)/layout.png -colors 32 PNG8:$@

image-top: doc/images/ekf_engine.png

# Floorplan picture for the README, drawn from the DEF that the floorplan stage writes. The DEF
# has no rule of its own, so the picture never starts a layout stage. Two threads are enough to
# draw a DEF without placed logic.
doc/images/ekf_engine_floorplan.png: $(TOP_DIR)/6_scan_swap.def flow/ekf_engine/floorplan_image.tcl
	@echo "image: ekf_engine floorplan"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(TOP_DIR) FLOORPLAN_IMAGE=$(TOP_DIR)/floorplan_image.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads 2 flow/ekf_engine/floorplan_image.tcl > $(TOP_DIR)/floorplan_image.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/floorplan_image.log; exit 1; }
	@grep '^image: ' $(TOP_DIR)/floorplan_image.log
	@test -s $(TOP_DIR)/floorplan_image.png || { echo "image: no picture was written"; exit 1; }
	@convert $(TOP_DIR)/floorplan_image.png -colors 32 PNG8:$@

image-floorplan-top: doc/images/ekf_engine_floorplan.png
