# Continuous integration

# The guard lets make read this file both through the Makefile's include and by -f.
ifndef ci_mk_read
ci_mk_read := 1

CI_DIR := build/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage

# Each function lane gets six cores, since the mutants check is the longest step of CI, and the flow
# lane four.
CI_FUNCTION_THREADS ?= 6
CI_FLOW_THREADS ?= 4

# Three lanes run side by side: the sign-off function checks of each level, those of releases 2.0
# and 3.2 after the tile's, with 3.2's unit benches and top through global placement once the grade's
# tree that its tile files are held to is built, those of 2.3 after the engine's, with its unit
# benches and top through global placement, and the tile flow with its checks. Within a lane,
# STEP:NEED runs STEP only once NEED has passed. The ECOs of 1.1 and 2.1 are no longer checked here,
# since no later layout builds on them.
CI_LANE_TILE := function-tile function-tile-2.0 function-engine-2.0 function-engine-3.2 unit-3.2 model-3.2 \
	place-top-3.2 gate-3.2:place-top-3.2 early-engine-3.2:place-top-3.2
CI_LANE_ENGINE := function-engine function-engine-2.3 unit-2.3 place-top-2.3 gate-2.3:place-top-2.3 \
	early-engine-2.3:place-top-2.3
CI_LANE_FLOW := synth-tile floorplan-tile:synth-tile place-tile:floorplan-tile gate:place-tile \
	equivalence:place-tile floorplan-check:place-tile early-tile:place-tile synth-top:place-tile \
	early-engine:synth-top
CI_STEPS := $(CI_LANE_TILE) $(CI_LANE_ENGINE) $(CI_LANE_FLOW)

.PHONY: ci $(foreach entry,$(CI_STEPS),ci-$(firstword $(subst :, ,$(entry))))

# Run one lane's steps in order and time each. A failed step fails the run, but the steps that don't
# need it go on, so that one landing shows every fault.
define ci_lane
for entry in $(1); do \
  step=$${entry%%:*}; \
  need=$${entry#$$step}; \
  need=$${need#:}; \
  if [ -n "$$need" ] && ! grep -q "^$$need PASS" $(CI_DIR)/steps_$(2).txt; then \
    echo "ci: $$step not run, since $$need did not pass"; \
    echo "$$step NOT-RUN 0" >> $(CI_DIR)/steps_$(2).txt; \
    continue; \
  fi; \
  echo "ci: $$step started at $$(date -u +%H:%M:%S)"; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory -f Makefile THREADS=$(CI_FLOW_THREADS) ci-$$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "ci: $$step $$verdict in $$seconds s"; \
  [ $$verdict = PASS ] || tail -25 $(CI_DIR)/$$step.log; \
  echo "$$step $$verdict $$seconds" >> $(CI_DIR)/steps_$(2).txt; \
done
endef

ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/steps_tile.txt
	@: > $(CI_DIR)/steps_engine.txt
	@: > $(CI_DIR)/steps_flow.txt
	@run_start=$$(date +%s); \
	( $(call ci_lane,$(CI_LANE_TILE),tile) ) & \
	tile_lane=$$!; \
	( $(call ci_lane,$(CI_LANE_ENGINE),engine) ) & \
	engine_lane=$$!; \
	( $(call ci_lane,$(CI_LANE_FLOW),flow) ); \
	wait $$tile_lane $$engine_lane; \
	cat $(CI_DIR)/steps_tile.txt $(CI_DIR)/steps_engine.txt $(CI_DIR)/steps_flow.txt > $(CI_DIR)/steps.txt; \
	echo "ci: summary"; \
	awk '{ printf "  %-20s %-8s %5d s\n", $$1, $$2, $$3 }' $(CI_DIR)/steps.txt; \
	echo "ci: all steps took $$(( $$(date +%s) - run_start )) s"; \
	[ $$(wc -l < $(CI_DIR)/steps.txt) -eq $(words $(CI_STEPS)) ] || { echo "ci: FAIL, a step left no verdict"; exit 1; }; \
	if grep -qv ' PASS ' $(CI_DIR)/steps.txt; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

# testbench, design description and mutants of both levels
ci-function-tile:
	signoff run signoff/ekf_tile.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/ekf_tile

ci-function-engine:
	signoff run signoff/ekf_engine.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/ekf_engine

# release 2.0: both levels' design descriptions and the bench of 1.1, on the grade's tree
ci-function-tile-2.0: grade-tree
	signoff run signoff/ekf_tile_1ghz.toml --only lock,design,bench -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/ekf_tile_1ghz

ci-function-engine-2.0: grade-tree
	signoff run signoff/ekf_engine_1ghz.toml --only lock,design,bench -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/ekf_engine_1ghz

# release 2.3: the design description and the bench on its tree, and the tree's unit benches
ci-function-engine-2.3: r22-tree check-r22-tile
	signoff run signoff/ekf_engine_2.3.toml --only lock,design,bench -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/ekf_engine_2.3

ci-unit-2.3: unit-test-2.3

# Release 2.3's top through global placement, in a folder of its own, on the committed 2.0 tile
# views, as 3.2's below.
CI_R22 = R22_DIR=$(CI_DIR)/ekf_engine_2.3_flow R22_TILE_VIEW_SOURCE=views/2.0/ekf_tile

ci-place-top-2.3:
	$(MAKE) --no-print-directory $(CI_R22) place-top-2.3

# constraints, macros and supplies of 2.3's stitched global placement
ci-gate-2.3:
	@ENGINE_BUILD=$(CI_DIR)/ekf_engine_2.3_flow GRADE_SETTINGS=$(R22_SETTINGS) STAGES=gate \
		$(ROUTER_RUN) -log $(CI_DIR)/gate_2.3.log flow/ekf_engine/run.tcl > /dev/null; \
	status=$$?; \
	grep -E '^(gate:|\[WARNING STA|Warning:|Error)' $(CI_DIR)/gate_2.3.log; \
	exit $$status

ci-early-engine-2.3: $(R22_DIR)/design.json
	signoff run signoff/ekf_engine_2.3.toml --early $(CI_DIR)/ekf_engine_2.3_flow/9_detail_place.def -j $(THREADS) \
		--out $(CI_DIR)/ekf_engine_2.3_early

# release 3.2: the design description and the bench on the derivative's tree, which must hold the
# grade tree's tile files, and the tree's unit benches
ci-function-engine-3.2: n48-tree check-n48-tile
	signoff run signoff/ekf_engine_n48.toml --only lock,design,bench -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/ekf_engine_n48

ci-unit-3.2: unit-test-3.2

# the model's checks in the derivative's tree, at both state limits
ci-model-3.2: model-test-3.2

# Release 3.2's top through global placement, in a folder of its own. CI routes no tile, so the
# top takes the committed hand-off views of the 2.0 tile, which its layout would read from the
# routed tile.
CI_N48 = N48_DIR=$(CI_DIR)/ekf_engine_n48_flow N48_TILE_VIEW_SOURCE=views/2.0/ekf_tile

ci-place-top-3.2:
	$(MAKE) --no-print-directory $(CI_N48) place-top-3.2

# constraints, macros and supplies of 3.2's stitched global placement
ci-gate-3.2:
	@ENGINE_BUILD=$(CI_DIR)/ekf_engine_n48_flow GRADE_SETTINGS=flow/ekf_engine/settings_n48.tcl STAGES=gate \
		$(ROUTER_RUN) -log $(CI_DIR)/gate_3.2.log flow/ekf_engine/run.tcl > /dev/null; \
	status=$$?; \
	grep -E '^(gate:|\[WARNING STA|Warning:|Error)' $(CI_DIR)/gate_3.2.log; \
	exit $$status

ci-early-engine-3.2: $(N48_DIR)/design.json
	signoff run signoff/ekf_engine_n48.toml --early $(CI_DIR)/ekf_engine_n48_flow/9_detail_place.def -j $(THREADS) \
		--out $(CI_DIR)/ekf_engine_n48_early

# tile flow through placement
ci-synth-tile: synth-tile
ci-floorplan-tile: floorplan-tile
ci-place-tile: place-tile

# constraints, macros and supplies of the stitched global placement
ci-gate: $(TILE_DIR)/8_detail_place.odb
	@STAGES=gate $(ROUTER_RUN) -log $(CI_DIR)/gate.log flow/ekf_tile/run.tcl > /dev/null; \
	status=$$?; \
	grep -E '^(gate:|\[WARNING STA|Warning:|Error)' $(CI_DIR)/gate.log; \
	exit $$status

# the placed tile's netlist, scan chains included, against its RTL
ci-equivalence: $(TILE_DIR)/8_detail_place.odb
	@LIBERTY="$(LIBERTY_SS)" SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" THREADS=$(THREADS) \
		tools/equivalence.sh ekf_tile $(TILE_DIR)/8_detail_place.v $(TILE_DIR)/stages $(CI_DIR)/equivalence $(TILE_RTL)

# constraints and taps of each level before routing
ci-early-tile: $(TILE_DIR)/8_detail_place.odb
	signoff run signoff/ekf_tile.toml --early $(TILE_DIR)/8_detail_place.def -j $(THREADS) --out $(CI_DIR)/ekf_tile_early

# The top's synthesis times the tiles by views of the placed tile, since CI routes no tile.
CI_TILE_VIEWS := $(CI_DIR)/tile_views
CI_TOP_DIR := $(CI_DIR)/ekf_engine_synth

ci-synth-top: $(TILE_DIR)/8_detail_place.odb
	@mkdir -p $(CI_TILE_VIEWS)
	ENGINE_BUILD=$(CI_TILE_VIEWS) $(ROUTER_RUN) -log $(CI_TILE_VIEWS)/views.log flow/ekf_engine/tile_views.tcl > /dev/null
	$(MAKE) --no-print-directory TILE_VIEW_SOURCE=$(CI_TILE_VIEWS) TOP_DIR=$(CI_TOP_DIR) synth-top

ci-early-engine: $(CI_TOP_DIR)/synth.v
	signoff run signoff/ekf_engine.toml --early $(CI_TOP_DIR)/synth.v -j $(THREADS) --out $(CI_DIR)/ekf_engine_early

# floorplan and scan targets of the placed tile
ci-floorplan-check: $(TILE_DIR)/8_detail_place.odb
	@FLOORPLAN_LEVEL=ekf_tile $(ROUTER_RUN) -log $(CI_DIR)/check_floorplan_tile.log scripts/check_floorplan.tcl > /dev/null; \
	status=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)|Error' $(CI_DIR)/check_floorplan_tile.log; \
	exit $$status

endif
