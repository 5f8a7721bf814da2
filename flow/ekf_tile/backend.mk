# Tile clock tree, routing, GDS and views

.PHONY: route-tile eco-tile gds-tile views-tile image-tile

# The stages from the clock tree on are timed at the slow and fast corners together, so that hold
# repair at the fast one keeps setup at the slow one.
TILE_BACKEND = flow/ekf_tile/run_corners.tcl flow/ekf_tile/settings.tcl flow/common.tcl
TILE_ROUTE_STAGES = cts global_route detail_route
TILE_REPAIR_CORNERS = ss ff

# clock tree, global route with repair and antennas, detailed route
# The tool include may give the tree builder options of the router's own (ROUTER_TREE_OPTIONS).
$(TILE_DIR)/route.sha: $(TILE_DIR)/8_detail_place.odb FORCE
	$(call stamp,$< constraints/ekf_tile.sdc $(TILE_BACKEND) $(TILE_ROUTE_STAGES:%=flow/ekf_tile/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(TILE_ROUTE_STAGES) $(TILE_REPAIR_CORNERS) $(ROUTER_TREE_OPTIONS))

$(TILE_DIR)/11_detail_route.odb: $(TILE_DIR)/route.sha
	@echo "routing: ekf_tile"
	@STAGES="$(TILE_ROUTE_STAGES)" CORNERS="$(TILE_REPAIR_CORNERS)" TREE_OPTIONS="$(ROUTER_TREE_OPTIONS)" \
		$(ROUTER_RUN) -log $(TILE_DIR)/route.log \
		flow/ekf_tile/run_corners.tcl > /dev/null || { tail -20 $(TILE_DIR)/route.log; exit 1; }
	@grep -E '^(clock tree|insertion delay|global route|detailed route)' $(TILE_DIR)/route.log

route-tile: $(TILE_DIR)/11_detail_route.odb

# Repair what the extracted wires miss, setup at SS or hold at FF, and route the changes. A layout
# that meets both is passed on unchanged.
$(TILE_DIR)/eco.sha: $(TILE_DIR)/11_detail_route.odb FORCE
	$(call stamp,$< constraints/ekf_tile.sdc $(TILE_BACKEND) flow/ekf_tile/eco.tcl,$(ROUTER_RUN) eco $(TILE_REPAIR_CORNERS))

$(TILE_DIR)/11_eco.odb: $(TILE_DIR)/eco.sha
	@echo "eco: ekf_tile"
	@STAGES=eco CORNERS="$(TILE_REPAIR_CORNERS)" $(ROUTER_RUN) -log $(TILE_DIR)/eco.log \
		flow/ekf_tile/run_corners.tcl > /dev/null || { tail -20 $(TILE_DIR)/eco.log; exit 1; }
	@grep -E '^eco:' $(TILE_DIR)/eco.log

eco-tile: $(TILE_DIR)/11_eco.odb

# fillers, final DEF and netlist, and timing on extracted wires
$(TILE_DIR)/finish.sha: $(TILE_DIR)/11_eco.odb FORCE
	$(call stamp,$< $(TILE_BACKEND) flow/ekf_tile/finish.tcl,$(ROUTER_RUN) finish $(TILE_REPAIR_CORNERS))

$(TILE_DIR)/final.def: $(TILE_DIR)/finish.sha
	@echo "fill: ekf_tile"
	@STAGES=finish CORNERS="$(TILE_REPAIR_CORNERS)" $(ROUTER_RUN) -log $(TILE_DIR)/finish.log \
		flow/ekf_tile/run_corners.tcl > /dev/null || { tail -20 $(TILE_DIR)/finish.log; exit 1; }
	@grep -E '^(final|insertion delay):' $(TILE_DIR)/finish.log
	@grep -q '^final: 0 routing violations, 0 nets' $(TILE_DIR)/finish.log \
		|| { echo "fill: the routed tile has violations"; exit 1; }

# GDS: KLayout streams the routed DEF out with the kit's cell layouts. Its technology file names the
# LEFs relative to the DEF's folder, so a copy is made for this folder.
TILE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TILE_CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(TILE_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(TILE_DIR)/klayout.lyt flow/ekf_tile/gds_pins.py
	@echo "gds: ekf_tile"
	@klayout -zz -rd design_name=ekf_tile -rd in_def=$(TILE_DIR)/final.def -rd in_files="$(TILE_CELL_GDS)" \
		-rd seal_file= -rd out_file=$(TILE_DIR)/merged.gds -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/gds.log 2>&1 || { tail -20 $(TILE_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(TILE_DIR)/gds.log
	@$(PYTHON_EXE) flow/ekf_tile/gds_pins.py $(TILE_DIR)/merged.gds $@ ekf_tile

gds-tile: $(TILE_DIR)/final.gds

# Views for the top, each corner's in a session of its own. The views' SDC leaves out the drivers,
# since a view counts a port's driving cell into every arc.
TILE_VIEW_DIR = $(TILE_DIR)/views
TILE_VIEW_CORNERS = ss tt ff

$(TILE_VIEW_DIR)/ekf_tile.sdc: constraints/ekf_tile.sdc
	@mkdir -p $(@D)
	@grep -v 'set_driving_cell' $< > $@

$(TILE_VIEW_DIR)/ekf_tile_%.lib: $(TILE_DIR)/final.def $(TILE_VIEW_DIR)/ekf_tile.sdc flow/ekf_tile/views.tcl
	@echo "timing view: ekf_tile at $*"
	@STAGES=views CORNERS=$* $(ROUTER_RUN) -log $(TILE_VIEW_DIR)/views_$*.log flow/ekf_tile/run_corners.tcl > /dev/null \
		|| { tail -20 $(TILE_VIEW_DIR)/views_$*.log; exit 1; }
	@grep -E '^view:' $(TILE_VIEW_DIR)/views_$*.log

$(TILE_VIEW_DIR)/ekf_tile.lef: $(TILE_DIR)/final.def flow/ekf_tile/abstract.tcl
	@echo "abstract: ekf_tile"
	@mkdir -p $(@D)
	@STAGES=abstract CORNERS=tt $(ROUTER_RUN) -log $(TILE_VIEW_DIR)/abstract.log flow/ekf_tile/run_corners.tcl > /dev/null \
		|| { tail -20 $(TILE_VIEW_DIR)/abstract.log; exit 1; }

views-tile: $(TILE_VIEW_DIR)/ekf_tile.lef $(TILE_VIEW_CORNERS:%=$(TILE_VIEW_DIR)/ekf_tile_%.lib)

# Layout picture for the README: OpenROAD draws the routed DEF, and the colours are cut to 32 to
# keep the file small.
doc/images/ekf_tile.png: $(TILE_DIR)/final.def flow/ekf_tile/image.tcl
	@echo "image: ekf_tile"
	@mkdir -p $(@D)
	@TILE_DEF=$< TILE_IMAGE=$(TILE_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads $(THREADS) flow/ekf_tile/image.tcl > $(TILE_DIR)/image.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/image.log; exit 1; }
	@test -s $(TILE_DIR)/layout.png || { echo "image: no picture was written"; exit 1; }
	@convert $(TILE_DIR)/layout.png -colors 32 PNG8:$@

image-tile: doc/images/ekf_tile.png
