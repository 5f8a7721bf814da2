# Release 2.3: the port transfer and tile reset mends on release 2.1's sources, the grade's top built
# again. Release 2.2 is the same tree without the tile reset mend, built at its own commit.

PORTS_PATCH := eco/port-transfers.patch
TILE_RESET_PATCH := eco/tile-reset.patch
# The mend's tests are unit benches, so its trees also carry tests/unit.
PORTS_SOURCES := $(sort $(GRADE_SOURCES) $(wildcard tests/unit/*.sv tests/unit/*.sh tests/unit/*.py))

R22_DIR ?= build/ekf_engine_2.3
R22_TREE := $(R22_DIR)/tree
# the tree's own file list, which drops the port units' reset wrapper; read when a recipe runs
R22_RTL = $(addprefix $(R22_TREE)/,$(call json_files,$(R22_TREE)/design.json))
R22_SDC := constraints/ekf_engine_2.2.sdc
R22_SRAM := fakeram_256x64

.PHONY: r22-tree check-r22-tile unit-test-2.3 synth-top-2.3 floorplan-top-2.3 place-top-2.3 global-route-top-2.3 \
	route-top-2.3 eco-top-2.3 gds-top-2.3 signoff-2.3 signoff-top-2.3 image-2.3

# The tree: 2.1's sources with both ECO patches, then both mends.
$(R22_DIR)/tree.sha: FORCE
	$(call stamp,$(PORTS_SOURCES) $(ECO1_PATCH) $(GRADE_PATCHES) $(ECO2_PATCH) $(PORTS_PATCH) $(TILE_RESET_PATCH) grade/design.py,tree $(GRADE_PERIOD_NS))

$(R22_DIR)/design.json: $(R22_DIR)/tree.sha
	@echo "r22: patched tree"
	@rm -rf $(R22_TREE) && mkdir -p $(R22_TREE)
	@tar -cf - $(PORTS_SOURCES) | tar -xf - -C $(R22_TREE)
	@for patch in $(ECO1_PATCH) $(GRADE_PATCHES) $(ECO2_PATCH) $(PORTS_PATCH) $(TILE_RESET_PATCH); do \
		patch -p1 -s -d $(R22_TREE) < $$patch || { echo "r22: $$patch does not apply"; exit 1; }; \
	done
	@python3 grade/design.py $(R22_TREE) design.json $@ $(GRADE_PERIOD_NS) $(R22_SDC)

r22-tree: $(R22_DIR)/design.json

# The reset synchronizer's and the front end's unit benches and the reset benches of the tree. The
# covariance port's and result stream's unit benches were written for release 1.0's ports, and do
# not run here (README, open items).
unit-test-2.3: $(R22_DIR)/design.json
	@cd $(R22_TREE) && BUILD_DIR=$(abspath $(R22_DIR))/unit_io tests/unit/run_io.sh ekf_wrapper_tb ekf_frontend_tb
	@cd $(R22_TREE) && BUILD_DIR=$(abspath $(R22_DIR))/unit_reset tests/unit/run_reset.sh

# Every file of the tile's list must equal the grade tree's copy, since 2.3 keeps the 2.0 tile with
# the views and sign-off run that judged those sources.
check-r22-tile: $(R22_DIR)/design.json $(GRADE_TOP_DIR)/design.json
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
		$(GRADE_TREE)/designs/ekf_tile.json > $(R22_DIR)/tile_files.txt
	@test -s $(R22_DIR)/tile_files.txt || { echo "r22: the tile's file list is empty"; exit 1; }
	@status=0; while read -r file; do \
		cmp -s $(GRADE_TREE)/$$file $(R22_TREE)/$$file || { echo "r22: $$file differs from the grade tree's"; status=1; }; \
	done < $(R22_DIR)/tile_files.txt; \
	cmp -s $(GRADE_TREE)/designs/ekf_tile.json $(R22_TREE)/designs/ekf_tile.json \
		|| { echo "r22: designs/ekf_tile.json differs from the grade tree's"; status=1; }; \
	[ $$status -eq 0 ] && echo "r22: $$(wc -l < $(R22_DIR)/tile_files.txt) tile files equal the grade tree's"; exit $$status

# top synthesis at the grade's period, with the 2.0 tile as a hard block
R22_TILE_VIEWS = $(R22_DIR)/ekf_tile.lef $(R22_DIR)/ekf_tile_ss.lib $(R22_DIR)/ekf_tile_ff.lib

# CI, which routes no tile, names the committed 2.0 hand-off views instead.
R22_TILE_VIEW_SOURCE ?= $(GRADE_TOP_DIR)

$(R22_TILE_VIEWS): $(R22_DIR)/%: $(R22_TILE_VIEW_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

R22_SYNTH = $(SYNTHESIS_RUN) $(TOP_SYNTH_EFFORT) -top ekf_engine -out $(R22_DIR) -sdc $(R22_SDC) \
	-blackbox ekf_tile -macro_lib $(R22_DIR)/ekf_tile_ss.lib \
	-macro_lib $(PLATFORM)/lib/NLDM/$(R22_SRAM).lib -macro_lef $(PLATFORM)/lef/$(R22_SRAM).lef $(R22_RTL)

$(R22_DIR)/synth.sha: $(R22_DIR)/design.json $(R22_DIR)/ekf_tile_ss.lib FORCE
	$(call stamp,$(R22_RTL) $(R22_DIR)/ekf_tile_ss.lib $(R22_SDC) tools/synth.tcl,$(R22_SYNTH))

$(R22_DIR)/synth.v: $(R22_DIR)/synth.sha
	@echo "synthesis: ekf_engine, release 2.3"
	@$(R22_SYNTH) > $(R22_DIR)/synth.log 2>&1 || { tail -20 $(R22_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(R22_DIR)/synth_results.txt

synth-top-2.3: $(R22_DIR)/synth.v

# layout: the grade's stages, with its settings and its own folder and constraints read over them
R22_SETTINGS := flow/ekf_engine/settings_2.2.tcl
R22_LAYOUT := $(GRADE_TOP_LAYOUT) $(R22_SETTINGS)

# $(call r22_stage,log,stages[,corners])
define r22_stage
	@ENGINE_BUILD=$(R22_DIR) GRADE_SETTINGS=$(R22_SETTINGS) STAGES="$(2)" \
		$(if $(3),CORNERS="$(3)" TREE_OPTIONS="$(ROUTER_TREE_OPTIONS)" ROUTE_OPTIONS="$(ROUTER_ROUTE_OPTIONS)") \
		$(ROUTER_RUN) -log $(R22_DIR)/$(1).log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(R22_DIR)/$(1).log; exit 1; }
endef

# release 1.0's floorplan stages, with the density at the SRAM corners after the taps
R22_FLOORPLAN_STAGES = floorplan macros pins taps sram_corners power scan_swap

$(R22_DIR)/floorplan.sha: $(R22_DIR)/synth.v $(R22_TILE_VIEWS) FORCE
	$(call stamp,$< $(R22_TILE_VIEWS) $(R22_SDC) $(R22_LAYOUT) $(R22_FLOORPLAN_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(R22_FLOORPLAN_STAGES))

$(R22_DIR)/6_scan_swap.odb: $(R22_DIR)/floorplan.sha
	@echo "floorplan: ekf_engine, release 2.3"
	$(call r22_stage,floorplan,$(R22_FLOORPLAN_STAGES))
	@grep -E '^(floorplan:|macros: region|pins:|taps:|sram corners:|power:|scan swap:)' $(R22_DIR)/floorplan.log

floorplan-top-2.3: $(R22_DIR)/6_scan_swap.odb

$(R22_DIR)/place.sha: $(R22_DIR)/6_scan_swap.odb FORCE
	$(call stamp,$< $(R22_SDC) $(R22_LAYOUT) $(GRADE_TOP_PLACE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_PLACE_STAGES))

$(R22_DIR)/9_detail_place.odb: $(R22_DIR)/place.sha
	@echo "placement: ekf_engine, release 2.3"
	$(call r22_stage,place,$(GRADE_TOP_PLACE_STAGES))
	@grep -E '^(scan stitch: [0-9]|spares: [0-9]+ groups|worst slack|tns|placed:|slvt swap)' $(R22_DIR)/place.log

place-top-2.3: $(R22_DIR)/9_detail_place.odb

# No detailed route starts from a global route that leaves a gcell edge short of tracks (the tool
# include's ROUTER_TRACKS_CHECK). Single tracks over the held-back share at the SRAM edges, with
# free tracks, are let through and counted: over many placements they could not be brought to
# none (n48-route-03), and the detailed router settles them.
$(R22_DIR)/route.sha: $(R22_DIR)/9_detail_place.odb FORCE
	$(call stamp,$< $(R22_TILE_VIEWS) $(R22_SDC) $(R22_LAYOUT) $(GRADE_TOP_CLOCKS) $(GRADE_TOP_ROUTE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_ROUTE_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_TREE_OPTIONS))

$(R22_DIR)/11_global_route.odb: $(R22_DIR)/route.sha
	@echo "clock tree and global route: ekf_engine, release 2.3"
	$(call r22_stage,route,$(GRADE_TOP_ROUTE_STAGES),$(TOP_REPAIR_CORNERS))
	@grep -E '^(clock tree|tree|tile clocks|slvt swap|global route)' $(R22_DIR)/route.log
	@$(ROUTER_TRACKS_CHECK) $(R22_DIR)/route.log || { rm -f $@; exit 1; }

global-route-top-2.3: $(R22_DIR)/11_global_route.odb

$(R22_DIR)/detail_route.sha: $(R22_DIR)/11_global_route.odb FORCE
	$(call stamp,$< $(R22_LAYOUT) flow/ekf_engine/detail_route.tcl tools/tools.mk,$(ROUTER_RUN) detail_route $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(R22_DIR)/12_detail_route.odb: $(R22_DIR)/detail_route.sha
	@echo "detailed route: ekf_engine, release 2.3"
	$(call r22_stage,detail_route,detail_route,$(TOP_REPAIR_CORNERS))
	@grep -E '^detailed route' $(R22_DIR)/detail_route.log

route-top-2.3: $(R22_DIR)/12_detail_route.odb

$(R22_DIR)/eco.sha: $(R22_DIR)/12_detail_route.odb FORCE
	$(call stamp,$< $(R22_TILE_VIEWS) $(R22_SDC) $(R22_LAYOUT) $(GRADE_TOP_CLOCKS) $(GRADE_TOP_ECO_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_ECO_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(R22_DIR)/12_eco.odb: $(R22_DIR)/eco.sha
	@echo "eco: ekf_engine, release 2.3"
	$(call r22_stage,eco,$(GRADE_TOP_ECO_STAGES),$(TOP_REPAIR_CORNERS))
	@grep -E '^(eco:|tile clocks)' $(R22_DIR)/eco.log

eco-top-2.3: $(R22_DIR)/12_eco.odb

# The fill, once the SRAM corners' density blockages are gone, since the fillers stop at them.
$(R22_DIR)/finish.sha: $(R22_DIR)/12_eco.odb FORCE
	$(call stamp,$< $(R22_LAYOUT) flow/ekf_engine/sram_corners_release.tcl flow/ekf_engine/finish.tcl,$(ROUTER_RUN) sram_corners_release finish $(TOP_REPAIR_CORNERS))

$(R22_DIR)/final.def: $(R22_DIR)/finish.sha
	@echo "fill: ekf_engine, release 2.3"
	$(call r22_stage,finish,sram_corners_release finish,$(TOP_REPAIR_CORNERS))
	@grep -E '^(sram corners|final: ([0-9]|ss|ff))' $(R22_DIR)/finish.log

# GDS of the top, merged with the 2.0 tile's layout
R22_LEFS = $(GRADE_LEFS) $(PLATFORM)/lef/$(R22_SRAM).lef $(R22_DIR)/ekf_tile.lef

$(R22_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(R22_DIR)/ekf_tile.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(R22_LEFS) --reference-dir $(R22_DIR)

$(R22_DIR)/final.gds: $(R22_DIR)/final.def $(R22_DIR)/klayout.lyt $(GRADE_TOP_DIR)/ekf_tile_merge.gds
	@echo "gds: ekf_engine, release 2.3"
	@GDS_ALLOW_EMPTY=$(R22_SRAM) klayout -zz -rd design_name=ekf_engine -rd in_def=$(R22_DIR)/final.def \
		-rd in_files="$(GRADE_TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(R22_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(R22_DIR)/gds.log 2>&1 \
		|| { tail -20 $(R22_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(R22_DIR)/gds.log

gds-top-2.3: $(R22_DIR)/final.gds
	@grep -q '^final: 0 routing violations, 0 nets' $(R22_DIR)/finish.log \
		|| { echo "gds: the routed engine has violations"; exit 1; }

# Sign-off of release 2.3. The levels check reads the 2.0 tile's own run, which goes first.
signoff-2.3: signoff-top-2.3

signoff-top-2.3: signoff-tile-2.0 check-r22-tile gds-top-2.3 handoff-engine-2.3
	signoff run signoff/ekf_engine_2.3.toml -j $(THREADS)

# layout picture of the 2.3 top for the README
doc/images/2.3/ekf_engine.png: $(R22_DIR)/final.def flow/ekf_engine/image.tcl
	@echo "image: ekf_engine, release 2.3"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(R22_DIR) GRADE_SETTINGS=$(R22_SETTINGS) ENGINE_IMAGE=$(R22_DIR)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/ekf_engine/image.tcl \
		> $(R22_DIR)/image.log 2>&1 || { tail -20 $(R22_DIR)/image.log; exit 1; }
	@test -s $(R22_DIR)/layout.png || { echo "image: no picture was written"; exit 1; }
	@convert $(R22_DIR)/layout.png -colors 32 PNG8:$@

image-2.3: doc/images/2.3/ekf_engine.png
