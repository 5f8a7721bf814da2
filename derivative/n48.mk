# Release 3.2: the 48-state derivative on 128-word banks, in a shorter die, with the port transfer and
# tile reset mends

N48_DIR ?= build/ekf_engine_n48
N48_PATCH := derivative/n48.patch
N48_TREE := $(N48_DIR)/tree
# the tree's own file list, which adds the derivative's package; read when a recipe runs
N48_RTL = $(addprefix $(N48_TREE)/,$(call json_files,$(N48_TREE)/design.json))
N48_SDC := constraints/ekf_engine_n48.sdc
N48_SRAM := fakeram7_128x64

.PHONY: n48-tree check-n48-tile unit-test-3.2 model-test-3.2 synth-top-3.2 floorplan-top-3.2 place-top-3.2 global-route-top-3.2 route-top-3.2 \
	eco-top-3.2 gds-top-3.2 signoff-3.2 signoff-top-3.2 image-3.2

# The derivative's tree: 2.1's sources with both ECO patches, the derivative's patch and then the
# port transfer and tile reset mends. Its bench cases are written again in the tree by the patched
# case generator. Releases 3.0 (no mend) and 3.1 (the port transfer mend alone) are built at their
# own commits.
$(N48_DIR)/tree.sha: FORCE
	$(call stamp,$(PORTS_SOURCES) $(ECO1_PATCH) $(GRADE_PATCHES) $(ECO2_PATCH) $(N48_PATCH) $(PORTS_PATCH) $(TILE_RESET_PATCH) grade/design.py,tree $(GRADE_PERIOD_NS))

$(N48_DIR)/design.json: $(N48_DIR)/tree.sha
	@echo "n48: patched tree"
	@rm -rf $(N48_TREE) && mkdir -p $(N48_TREE)
	@tar -cf - $(PORTS_SOURCES) | tar -xf - -C $(N48_TREE)
	@for patch in $(ECO1_PATCH) $(GRADE_PATCHES) $(ECO2_PATCH) $(N48_PATCH) $(PORTS_PATCH) $(TILE_RESET_PATCH); do \
		patch -p1 -s -d $(N48_TREE) < $$patch || { echo "n48: $$patch does not apply"; exit 1; }; \
	done
	@cd $(N48_TREE) && python3 tests/cases/gen_bench_cases.py > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	@echo "n48: bench cases written again: $$(ls $(N48_TREE)/tests/cases/bench/*.hex | wc -l) runs"
	@python3 grade/design.py $(N48_TREE) design.json $@ $(GRADE_PERIOD_NS) $(N48_SDC)

n48-tree: $(N48_DIR)/design.json

# The reset synchronizer's and the front end's unit benches and the reset benches of the tree. The
# covariance port's and result stream's unit benches were written for release 1.0's ports, and do
# not run here (README, open items).
unit-test-3.2: $(N48_DIR)/design.json
	@cd $(N48_TREE) && BUILD_DIR=$(abspath $(N48_DIR))/unit_io tests/unit/run_io.sh ekf_wrapper_tb ekf_frontend_tb
	@cd $(N48_TREE) && BUILD_DIR=$(abspath $(N48_DIR))/unit_reset tests/unit/run_reset.sh

# The tests of the tree's reference model, which run at the full engine's state limit (88) and the
# derivative's (48). It fails on a test that doesn't pass or a limit not run. The floating-point
# tests are the full engine's, which the derivative leaves as they are.
model-test-3.2: $(N48_DIR)/design.json
	@cd $(N48_TREE) && python3 model/tests/test_model.py > ../model_test.log 2>&1 || { tail -20 ../model_test.log; exit 1; }
	@for limit in 88 48; do grep -q "^state limit $$limit," $(N48_DIR)/model_test.log \
		|| { echo "n48: the model's checks did not run at the state limit $$limit"; exit 1; }; done
	@grep -E '^(state limit|test_model)' $(N48_DIR)/model_test.log

# Every file of the tile's list must equal the grade tree's copy, since the derivative reuses the
# 2.0 tile with the views and sign-off run that judged those sources.
check-n48-tile: $(N48_DIR)/design.json $(GRADE_TOP_DIR)/design.json
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
		$(GRADE_TREE)/designs/ekf_tile.json > $(N48_DIR)/tile_files.txt
	@test -s $(N48_DIR)/tile_files.txt || { echo "n48: the tile's file list is empty"; exit 1; }
	@status=0; while read -r file; do \
		cmp -s $(GRADE_TREE)/$$file $(N48_TREE)/$$file || { echo "n48: $$file differs from the grade tree's"; status=1; }; \
	done < $(N48_DIR)/tile_files.txt; \
	cmp -s $(GRADE_TREE)/designs/ekf_tile.json $(N48_TREE)/designs/ekf_tile.json \
		|| { echo "n48: designs/ekf_tile.json differs from the grade tree's"; status=1; }; \
	[ $$status -eq 0 ] && echo "n48: $$(wc -l < $(N48_DIR)/tile_files.txt) tile files equal the grade tree's"; exit $$status

# top synthesis at the grade's period, with the 2.0 tile as a hard block and the 128-word SRAM
N48_TILE_VIEWS = $(N48_DIR)/ekf_tile.lef $(N48_DIR)/ekf_tile_ss.lib $(N48_DIR)/ekf_tile_ff.lib

# CI, which routes no tile, names the committed 2.0 hand-off views instead.
N48_TILE_VIEW_SOURCE ?= $(GRADE_TOP_DIR)

$(N48_TILE_VIEWS): $(N48_DIR)/%: $(N48_TILE_VIEW_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

N48_SYNTH = $(SYNTHESIS_RUN) $(TOP_SYNTH_EFFORT) -top ekf_engine -out $(N48_DIR) -sdc $(N48_SDC) \
	-blackbox ekf_tile -macro_lib $(N48_DIR)/ekf_tile_ss.lib \
	-macro_lib $(PLATFORM)/lib/NLDM/$(N48_SRAM).lib -macro_lef $(PLATFORM)/lef/$(N48_SRAM).lef $(N48_RTL)

$(N48_DIR)/synth.sha: $(N48_DIR)/design.json $(N48_DIR)/ekf_tile_ss.lib FORCE
	$(call stamp,$(N48_RTL) $(N48_DIR)/ekf_tile_ss.lib $(N48_SDC) tools/synth.tcl,$(N48_SYNTH))

$(N48_DIR)/synth.v: $(N48_DIR)/synth.sha
	@echo "synthesis: ekf_engine, release 3.2"
	@$(N48_SYNTH) > $(N48_DIR)/synth.log 2>&1 || { tail -20 $(N48_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(N48_DIR)/synth_results.txt

synth-top-3.2: $(N48_DIR)/synth.v

# layout: the grade's stages with the derivative's settings read over the grade's
N48_SETTINGS := flow/ekf_engine/settings_n48.tcl
N48_LAYOUT := $(GRADE_TOP_LAYOUT) $(N48_SETTINGS)

# $(call n48_stage,log,stages[,corners])
define n48_stage
	@ENGINE_BUILD=$(N48_DIR) GRADE_SETTINGS=$(N48_SETTINGS) STAGES="$(2)" \
		$(if $(3),CORNERS="$(3)" TREE_OPTIONS="$(ROUTER_TREE_OPTIONS)" ROUTE_OPTIONS="$(ROUTER_ROUTE_OPTIONS)") \
		$(ROUTER_RUN) -log $(N48_DIR)/$(1).log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(N48_DIR)/$(1).log; exit 1; }
endef

# release 1.0's floorplan stages, with the density at the SRAM corners after the taps
N48_FLOORPLAN_STAGES = floorplan macros pins taps sram_corners power scan_swap

$(N48_DIR)/floorplan.sha: $(N48_DIR)/synth.v $(N48_TILE_VIEWS) FORCE
	$(call stamp,$< $(N48_TILE_VIEWS) $(N48_SDC) $(N48_LAYOUT) $(N48_FLOORPLAN_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(N48_FLOORPLAN_STAGES))

$(N48_DIR)/6_scan_swap.odb: $(N48_DIR)/floorplan.sha
	@echo "floorplan: ekf_engine, release 3.2"
	$(call n48_stage,floorplan,$(N48_FLOORPLAN_STAGES))
	@grep -E '^(floorplan:|macros: region|pins:|taps:|sram corners:|power:|scan swap:)' $(N48_DIR)/floorplan.log

floorplan-top-3.2: $(N48_DIR)/6_scan_swap.odb

$(N48_DIR)/place.sha: $(N48_DIR)/6_scan_swap.odb FORCE
	$(call stamp,$< $(N48_SDC) $(N48_LAYOUT) $(GRADE_TOP_PLACE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_PLACE_STAGES))

$(N48_DIR)/9_detail_place.odb: $(N48_DIR)/place.sha
	@echo "placement: ekf_engine, release 3.2"
	$(call n48_stage,place,$(GRADE_TOP_PLACE_STAGES))
	@grep -E '^(scan stitch: [0-9]|spares: [0-9]+ groups|worst slack|tns|placed:|slvt swap)' $(N48_DIR)/place.log

place-top-3.2: $(N48_DIR)/9_detail_place.odb

# No detailed route starts from a global route that leaves a gcell edge short of tracks (the tool
# include's ROUTER_TRACKS_CHECK). Single tracks over the held-back share at the SRAM edges, with
# free tracks, are let through and counted: over many placements they could not be brought to
# none (n48-route-03), and the detailed router settles them.
$(N48_DIR)/route.sha: $(N48_DIR)/9_detail_place.odb FORCE
	$(call stamp,$< $(N48_TILE_VIEWS) $(N48_SDC) $(N48_LAYOUT) $(GRADE_TOP_CLOCKS) $(GRADE_TOP_ROUTE_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_ROUTE_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_TREE_OPTIONS))

$(N48_DIR)/11_global_route.odb: $(N48_DIR)/route.sha
	@echo "clock tree and global route: ekf_engine, release 3.2"
	$(call n48_stage,route,$(GRADE_TOP_ROUTE_STAGES),$(TOP_REPAIR_CORNERS))
	@grep -E '^(clock tree|tree|tile clocks|slvt swap|global route)' $(N48_DIR)/route.log
	@$(ROUTER_TRACKS_CHECK) $(N48_DIR)/route.log || { rm -f $@; exit 1; }

global-route-top-3.2: $(N48_DIR)/11_global_route.odb

$(N48_DIR)/detail_route.sha: $(N48_DIR)/11_global_route.odb FORCE
	$(call stamp,$< $(N48_LAYOUT) flow/ekf_engine/detail_route.tcl tools/tools.mk,$(ROUTER_RUN) detail_route $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(N48_DIR)/12_detail_route.odb: $(N48_DIR)/detail_route.sha
	@echo "detailed route: ekf_engine, release 3.2"
	$(call n48_stage,detail_route,detail_route,$(TOP_REPAIR_CORNERS))
	@grep -E '^detailed route' $(N48_DIR)/detail_route.log

route-top-3.2: $(N48_DIR)/12_detail_route.odb

$(N48_DIR)/eco.sha: $(N48_DIR)/12_detail_route.odb FORCE
	$(call stamp,$< $(N48_TILE_VIEWS) $(N48_SDC) $(N48_LAYOUT) $(GRADE_TOP_CLOCKS) $(GRADE_TOP_ECO_STAGES:%=flow/ekf_engine/%.tcl) tools/tools.mk,$(ROUTER_RUN) $(GRADE_TOP_ECO_STAGES) $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(N48_DIR)/12_eco.odb: $(N48_DIR)/eco.sha
	@echo "eco: ekf_engine, release 3.2"
	$(call n48_stage,eco,$(GRADE_TOP_ECO_STAGES),$(TOP_REPAIR_CORNERS))
	@grep -E '^(eco:|tile clocks)' $(N48_DIR)/eco.log

eco-top-3.2: $(N48_DIR)/12_eco.odb

# The fill, once the SRAM corners' density blockages are gone, since the fillers stop at them.
$(N48_DIR)/finish.sha: $(N48_DIR)/12_eco.odb FORCE
	$(call stamp,$< $(N48_LAYOUT) flow/ekf_engine/sram_corners_release.tcl flow/ekf_engine/finish.tcl,$(ROUTER_RUN) sram_corners_release finish $(TOP_REPAIR_CORNERS))

$(N48_DIR)/final.def: $(N48_DIR)/finish.sha
	@echo "fill: ekf_engine, release 3.2"
	$(call n48_stage,finish,sram_corners_release finish,$(TOP_REPAIR_CORNERS))
	@grep -E '^(sram corners|final: ([0-9]|ss|ff))' $(N48_DIR)/finish.log

# GDS of the top, merged with the 2.0 tile's layout
N48_LEFS = $(GRADE_LEFS) $(PLATFORM)/lef/$(N48_SRAM).lef $(N48_DIR)/ekf_tile.lef

$(N48_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(N48_DIR)/ekf_tile.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(N48_LEFS) --reference-dir $(N48_DIR)

$(N48_DIR)/final.gds: $(N48_DIR)/final.def $(N48_DIR)/klayout.lyt $(GRADE_TOP_DIR)/ekf_tile_merge.gds
	@echo "gds: ekf_engine, release 3.2"
	@GDS_ALLOW_EMPTY=$(N48_SRAM) klayout -zz -rd design_name=ekf_engine -rd in_def=$(N48_DIR)/final.def \
		-rd in_files="$(GRADE_TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(N48_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(N48_DIR)/gds.log 2>&1 \
		|| { tail -20 $(N48_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(N48_DIR)/gds.log

gds-top-3.2: $(N48_DIR)/final.gds
	@grep -q '^final: 0 routing violations, 0 nets' $(N48_DIR)/finish.log \
		|| { echo "gds: the routed engine has violations"; exit 1; }

# Sign-off of release 3.2. The levels check reads the 2.0 tile's own run, which goes first.
signoff-3.2: signoff-top-3.2

signoff-top-3.2: signoff-tile-2.0 check-n48-tile gds-top-3.2 handoff-engine-3.2
	signoff run signoff/ekf_engine_n48.toml -j $(THREADS)

# Layout and floorplan pictures of the 3.2 top for the README
doc/images/3.2/ekf_engine.png: $(N48_DIR)/final.def flow/ekf_engine/image.tcl
	@echo "image: ekf_engine, release 3.2"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(N48_DIR) GRADE_SETTINGS=$(N48_SETTINGS) ENGINE_IMAGE=$(N48_DIR)/layout.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/ekf_engine/image.tcl \
		> $(N48_DIR)/image.log 2>&1 || { tail -20 $(N48_DIR)/image.log; exit 1; }
	@test -s $(N48_DIR)/layout.png || { echo "image: no picture was written"; exit 1; }
	@convert $(N48_DIR)/layout.png -colors 32 PNG8:$@

doc/images/3.2/ekf_engine_floorplan.png: $(N48_DIR)/9_detail_place.def flow/ekf_engine/floorplan_image.tcl flow/spares_image.tcl
	@echo "image: ekf_engine floorplan, release 3.2"
	@mkdir -p $(@D)
	@ENGINE_BUILD=$(N48_DIR) GRADE_SETTINGS=$(N48_SETTINGS) SPARES_DEF=$< \
		FLOORPLAN_IMAGE=$(N48_DIR)/floorplan_image.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit -threads 2 flow/ekf_engine/floorplan_image.tcl > $(N48_DIR)/floorplan_image.log 2>&1 \
		|| { tail -20 $(N48_DIR)/floorplan_image.log; exit 1; }
	@grep '^image: ' $(N48_DIR)/floorplan_image.log
	@convert $(N48_DIR)/floorplan_image.png -colors 32 PNG8:$@

image-3.2: doc/images/3.2/ekf_engine.png doc/images/3.2/ekf_engine_floorplan.png
