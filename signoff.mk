# Sign-off of both levels

# The project's own checks, beside the sign-off command's. Each prints one line an item and a last
# PASS or FAIL line, and fails on a missing input.
TILE_SIGNOFF := build/signoff/ekf_tile
TOP_SIGNOFF := build/signoff/ekf_engine
TOP_SCAN_LOG := $(TOP_DIR)/place.log
TILE_SCAN_LOG := $(TILE_DIR)/place.log
SRAM_MODEL := rtl/models/fakeram_256x64.sv
SIGNOFF_CHECKS := slvt-tile slvt-top scan-tile scan-top bank-bound xprop flat-timing floorplan \
	handoff-sdc timing-model

# check-floorplan, the floorplan and scan targets of both placed levels, comes with the top's rules,
# and check-timing-model with the hand-off's, each beside its 1.1 target.
.PHONY: signoff signoff-tile signoff-top signoff-checks check-slvt-tile check-slvt-top check-scan-tile \
	check-scan-top check-bank-bound check-xprop check-flat-timing check-handoff-sdc

# Rebuild each level to GDS with its hand-off views and run the sign-off command on it, the tile
# first, since the top's levels check reads the tile's report. The command compares the committed
# views with the ones just built. An open item leaves the command's exit at 0; the checks
# below then run whatever the verdict, and any of them failing fails the target.
signoff: signoff-tile signoff-top
	@$(MAKE) --no-print-directory signoff-checks

signoff-tile: gds-tile views-tile handoff-tile
	signoff run signoff/ekf_tile.toml -j $(THREADS)

signoff-top: signoff-tile gds-top handoff-engine
	signoff run signoff/ekf_engine.toml -j $(THREADS)

# A later release runs each check by its target of the same name with the release appended.
signoff-checks signoff-checks-1.1 signoff-checks-2.0 signoff-checks-2.1 signoff-checks-2.3 signoff-checks-3.2:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff$(SIGNOFF_RELEASE:%= %): $$check"; \
	  $(MAKE) --no-print-directory $(SIGNOFF_MAKE_OPTIONS:%=% )check-$$check$(SIGNOFF_RELEASE:%=-%) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff checks$(SIGNOFF_RELEASE:%= %): FAIL:$$failed"; exit 1; fi; \
	echo "signoff checks$(SIGNOFF_RELEASE:%= %): PASS"

# SLVT share of each level's final netlist
check-slvt-tile check-slvt-tile-2.0:
	tclsh scripts/slvt_share.tcl ekf_tile $(TILE_SIGNOFF)/layout/final.v

check-slvt-top check-slvt-top-1.1 check-slvt-top-2.0 check-slvt-top-2.1 check-slvt-top-2.3 check-slvt-top-3.2:
	$(CHECK_SESSION:%=% )tclsh scripts/slvt_share.tcl ekf_engine $(TOP_SIGNOFF)/layout/final.v

# a shift through every chain of each level
check-scan-tile check-scan-tile-2.0:
	$(CHECK_SESSION:%=% )THREADS=$(THREADS) scripts/scan_shift.sh ekf_tile $(TILE_SCAN_LOG) $(TILE_SIGNOFF)/layout/final.v

check-scan-top check-scan-top-1.1 check-scan-top-2.0 check-scan-top-2.1 check-scan-top-2.3 check-scan-top-3.2:
	$(CHECK_SESSION:%=% )THREADS=$(THREADS) scripts/scan_shift.sh ekf_engine $(TOP_SCAN_LOG),$(TILE_SCAN_LOG) \
		$(TOP_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v $(SRAM_MODEL)

# the four-cycle bank-to-operand bound on the routed netlists
check-bank-bound check-bank-bound-1.1 check-bank-bound-2.0 check-bank-bound-2.1 check-bank-bound-2.3 check-bank-bound-3.2:
	$(CHECK_SESSION:%=% )BOUND_NETLISTS="$(TOP_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v" $(ROUTER_RUN) scripts/bank_bound.tcl

# no control output unknown after reset, in four states
check-xprop check-xprop-1.1 check-xprop-2.0 check-xprop-2.1 check-xprop-2.3 check-xprop-3.2:
	$(CHECK_SESSION:%=% )SIMULATOR_RUN="$(SIMULATOR_RUN)" scripts/xprop_sim.sh$(XPROP_DESIGN:%= %)

# flat timing across both levels at SS and FF in both modes, and the clock skew across them
check-flat-timing check-flat-timing-1.1 check-flat-timing-2.0 check-flat-timing-2.1 check-flat-timing-2.3 check-flat-timing-3.2:
	$(CHECK_SESSION:%=% )ROUTER_RUN="$(ROUTER_RUN)" scripts/flat_timing.sh $(TOP_SIGNOFF) $(TILE_SIGNOFF)

# each hand-off constraint file in the timer alone, against the project's constraints
check-handoff-sdc: handoff-sdc-check

# Release 1.1
# The ECO changes the engine alone, so the tile's checks are the ones of 1.0. The engine's checks
# read the ECO folder, the sign-off command's run on it and the patched RTL, each writing into a
# folder of its own. No target here builds a layout stage, and a missing file fails its check.
ECO1_SIGNOFF := build/signoff/ekf_engine-eco1
ECO1_CHECKS := build/checks/1.1

.PHONY: signoff-checks-1.1 check-slvt-tile-1.1 check-slvt-top-1.1 check-scan-tile-1.1 check-scan-top-1.1 \
	check-bank-bound-1.1 check-xprop-1.1 check-flat-timing-1.1 check-floorplan-1.1 check-handoff-sdc-1.1

# The ECO's DEF has a layout rule, which a check must never start. Each check is told to take the
# DEF as it stands.
signoff-checks-1.1: SIGNOFF_RELEASE = 1.1
signoff-checks-1.1: SIGNOFF_MAKE_OPTIONS = --assume-old=$(ECO1_DIR)/final.def

check-slvt-tile-1.1: check-slvt-tile
check-scan-tile-1.1: check-scan-tile

check-slvt-top-1.1 check-scan-top-1.1 check-bank-bound-1.1 check-flat-timing-1.1: TOP_SIGNOFF = $(ECO1_SIGNOFF)

# The ECO stage's log gives the chains after the new registers were stitched in.
check-scan-top-1.1: TOP_SCAN_LOG = $(ECO1_DIR)/eco.log
check-scan-top-1.1: CHECK_SESSION = SCAN_BUILD=$(ECO1_CHECKS)/scan_ekf_engine

check-xprop-1.1: XPROP_DESIGN = $(ECO1_DIR)/design.json
check-xprop-1.1: CHECK_SESSION = XPROP_BUILD=$(ECO1_CHECKS)/xprop

check-flat-timing-1.1: CHECK_SESSION = FLAT_BUILD=$(ECO1_CHECKS)/flat_timing

# The ECO leaves no placed database, so the engine's floorplan and pins are checked on the
# finished one, and the tile's on its placed database of 1.0.
check-floorplan-1.1: FLOORPLAN_ENGINE = ENGINE_BUILD=$(ECO1_DIR) FLOORPLAN_DB=$(ECO1_DIR)/13_finish.odb

# The hand-off views of 1.1 are made from the ECO's finished layout as it stands. Check that the
# layout is there and that no view is older than its DEF, since the DEF is not remade here.
ECO1_FINISHED = $(ECO1_DIR)/final.def $(ECO1_DIR)/13_finish.odb $(ECO1_TILE_VIEWS:%=$(ECO1_DIR)/%)

check-handoff-sdc-1.1:
	@for file in $(ECO1_FINISHED); do \
	  [ -s $$file ] || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@for view in $(filter-out %.gds,$(1.1/ekf_engine_HANDOFF_FILES)); do \
	  [ ! -e $$view -o $$view -nt $(ECO1_DIR)/final.def ] || { echo "FAIL $$view is older than $(ECO1_DIR)/final.def"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory --assume-old=$(ECO1_DIR)/final.def handoff-sdc-check-1.1

# Release 2.0
# The 1.0 GHz grade builds both levels again from the grade's tree. Its checks read the grade's
# layouts, the sign-off command's runs of them and the tree, each writing into a folder of its own.
# No target here builds a layout stage, and a missing file fails its check.
GRADE_TILE_SIGNOFF := build/signoff/ekf_tile_1ghz
GRADE_TOP_SIGNOFF := build/signoff/ekf_engine_1ghz
GRADE_CHECKS := build/checks/2.0

.PHONY: signoff-checks-2.0 check-slvt-tile-2.0 check-slvt-top-2.0 check-scan-tile-2.0 check-scan-top-2.0 \
	check-bank-bound-2.0 check-xprop-2.0 check-flat-timing-2.0 check-floorplan-2.0 check-handoff-sdc-2.0 \
	check-spares-2.0 spares-test-2.0

# The finished layouts have layout rules, which a check must never start. Each check is told to
# take both final DEFs as they stand.
signoff-checks-2.0: SIGNOFF_RELEASE = 2.0
signoff-checks-2.0: SIGNOFF_CHECKS += spares
signoff-checks-2.0: SIGNOFF_MAKE_OPTIONS = --assume-old=$(GRADE_TILE_DIR)/final.def --assume-old=$(GRADE_TOP_DIR)/final.def

check-slvt-tile-2.0 check-scan-tile-2.0 check-scan-top-2.0 check-bank-bound-2.0 check-flat-timing-2.0: \
	TILE_SIGNOFF = $(GRADE_TILE_SIGNOFF)
check-slvt-top-2.0 check-scan-top-2.0 check-bank-bound-2.0 check-flat-timing-2.0: TOP_SIGNOFF = $(GRADE_TOP_SIGNOFF)

# Each level's placement log gives its chains, spare flops aside.
check-scan-tile-2.0 check-scan-top-2.0: TILE_SCAN_LOG = $(GRADE_TILE_DIR)/place.log
check-scan-top-2.0: TOP_SCAN_LOG = $(GRADE_TOP_DIR)/place.log
check-scan-tile-2.0: CHECK_SESSION = SCAN_BUILD=$(GRADE_CHECKS)/scan_ekf_tile
check-scan-top-2.0: CHECK_SESSION = SCAN_BUILD=$(GRADE_CHECKS)/scan_ekf_engine

check-xprop-2.0: XPROP_DESIGN = $(GRADE_TOP_DIR)/design.json
check-xprop-2.0: CHECK_SESSION = XPROP_BUILD=$(GRADE_CHECKS)/xprop

# The grade's tree drives each tile clock pin earlier by the tile's own insertion delay (review
# finding R-09), so the pins must land within 15 ps of each other at SS, and the spread across both
# levels is judged with the derates on its extremes as well as without.
check-flat-timing-2.0: CHECK_SESSION = FLAT_BUILD=$(GRADE_CHECKS)/flat_timing FLAT_SDC=$(GRADE_TOP_SDC) FLAT_TILE_PIN_SPREAD=15

# floorplan and scan targets of both placed levels by the grade's settings. The grade keeps 1.0's
# tile outline and 1.1's top outline and pins.
GRADE_TILE_PLACED = $(GRADE_TILE_DIR)/8_detail_place.odb
GRADE_TOP_PLACED = $(GRADE_TOP_DIR)/9_detail_place.odb

check-floorplan-2.0:
	GRADE_SETTINGS=$(GRADE_TILE_SETTINGS) FLOORPLAN_DB=$(GRADE_TILE_PLACED) FLOORPLAN_LEF=views/ekf_tile/ekf_tile.lef \
		FLOORPLAN_LEVEL=ekf_tile $(ROUTER_RUN) scripts/check_floorplan.tcl
	GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) FLOORPLAN_DB=$(GRADE_TOP_PLACED) FLOORPLAN_LEF=views/1.1/ekf_engine/ekf_engine.lef \
		FLOORPLAN_LEVEL=ekf_engine $(ROUTER_RUN) scripts/check_floorplan.tcl

# The hand-off views of 2.0 are made from both finished layouts as they stand.
check-handoff-sdc-2.0:
	@for file in $(GRADE_TILE_DIR)/final.def $(GRADE_TOP_DIR)/final.def; do \
	  [ -s $$file ] || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory --assume-old=$(GRADE_TILE_DIR)/final.def --assume-old=$(GRADE_TOP_DIR)/final.def \
		handoff-sdc-check-2.0

# spare cells of both levels against the grade's settings, on each final DEF (review finding R-08)
GRADE_TILE_FINAL_DEF = $(GRADE_TILE_DIR)/final.def
GRADE_TOP_FINAL_DEF = $(GRADE_TOP_DIR)/final.def

check-spares-2.0:
	GRADE_SETTINGS=$(GRADE_TILE_SETTINGS) SPARES_LEVEL=ekf_tile SPARES_DEF=$(GRADE_TILE_FINAL_DEF) \
		$(ROUTER_RUN) scripts/check_spares.tcl
	GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) SPARES_LEVEL=ekf_engine SPARES_DEF=$(GRADE_TOP_FINAL_DEF) \
		$(ROUTER_RUN) scripts/check_spares.tcl

# The spare cell check on test layouts: the grade's groups added to a copy of 1.0's placed top, and
# the grade's routed tile, each passing, and broken copies of both, each failing. Each copy lacks
# an input's tie, a group, or a corner's groups.
SPARES_TEST := build/checks/2.0-test
SPARES_TEST_CHECK = $(ROUTER_RUN) -log $(SPARES_TEST)/check_$(1).log scripts/check_spares.tcl > /dev/null

spares-test-2.0:
	@mkdir -p $(SPARES_TEST)
	@cp $(TOP_DIR)/9_detail_place.odb $(TOP_TILE_VIEWS) $(SPARES_TEST)/
	@[ -s $(GRADE_TILE_FINAL_DEF) ] || { echo "spares test: missing $(GRADE_TILE_FINAL_DEF)"; exit 1; }
	@ENGINE_BUILD=$(SPARES_TEST) $(ROUTER_RUN) -log $(SPARES_TEST)/layout.log scripts/spares_test_layout.tcl > /dev/null \
		|| { tail -20 $(SPARES_TEST)/layout.log; exit 1; }
	@SPARES_TEST_DEF=$(GRADE_TILE_FINAL_DEF) SPARES_TEST_OUT=$(SPARES_TEST) $(ROUTER_RUN) -log $(SPARES_TEST)/copies.log \
		scripts/spares_test_layout.tcl > /dev/null || { tail -20 $(SPARES_TEST)/copies.log; exit 1; }
	@grep -h '^spares test:' $(SPARES_TEST)/layout.log $(SPARES_TEST)/copies.log
	@for copy in spares ekf_engine_untied ekf_engine_missing ekf_engine_bare; do \
	  GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) SPARES_LEVEL=ekf_engine SPARES_DEF=$(SPARES_TEST)/$$copy.def \
	    SPARES_TILE_LEF=$(SPARES_TEST)/ekf_tile.lef $(call SPARES_TEST_CHECK,$$copy); \
	  echo "$$? $$copy"; \
	done > $(SPARES_TEST)/results.txt
	@for copy in ekf_tile ekf_tile_untied ekf_tile_missing ekf_tile_bare; do \
	  definition=$(SPARES_TEST)/$$copy.def; \
	  [ $$copy = ekf_tile ] && definition=$(GRADE_TILE_FINAL_DEF); \
	  GRADE_SETTINGS=$(GRADE_TILE_SETTINGS) SPARES_LEVEL=ekf_tile SPARES_DEF=$$definition \
	    $(call SPARES_TEST_CHECK,$$copy); \
	  echo "$$? $$copy"; \
	done >> $(SPARES_TEST)/results.txt
	@failed=0; \
	while read -r status copy; do \
	  grep -hE '^(FAIL|SPARES)' $(SPARES_TEST)/check_$$copy.log | sed "s/^/$$copy: /"; \
	  case $$copy in spares|ekf_tile) want=0 ;; *) want=1 ;; esac; \
	  [ $$status -eq $$want ] || { echo "spares test: $$copy ended with $$status, $$want expected"; failed=1; }; \
	done < $(SPARES_TEST)/results.txt; \
	[ $$failed -eq 0 ] && echo "spares test: PASS, the good layouts pass and every broken copy fails"

# Release 2.1
# The metal-only ECO changes the engine alone, so the tile's checks are the grade's. The engine's
# checks read the ECO folder, the sign-off command's run on it and the patched tree. The ECO's
# plan lists the spares taken into use and gives the chains, the register's one flop longer.
ECO2_SIGNOFF := build/signoff/ekf_engine-eco2
ECO2_CHECKS := build/checks/2.1

.PHONY: signoff-checks-2.1 check-slvt-top-2.1 check-scan-top-2.1 check-bank-bound-2.1 check-xprop-2.1 \
	check-flat-timing-2.1 check-floorplan-2.1 check-handoff-sdc-2.1 check-timing-model-2.1 check-spares-2.1

signoff-checks-2.1: SIGNOFF_RELEASE = 2.1
signoff-checks-2.1: SIGNOFF_CHECKS = slvt-top scan-top bank-bound xprop flat-timing floorplan handoff-sdc timing-model spares
signoff-checks-2.1: SIGNOFF_MAKE_OPTIONS = --assume-old=$(GRADE_TILE_DIR)/final.def --assume-old=$(ECO2_DIR)/final.def

check-scan-top-2.1 check-bank-bound-2.1 check-flat-timing-2.1: TILE_SIGNOFF = $(GRADE_TILE_SIGNOFF)
check-slvt-top-2.1 check-scan-top-2.1 check-bank-bound-2.1 check-flat-timing-2.1: TOP_SIGNOFF = $(ECO2_SIGNOFF)

check-scan-top-2.1: TILE_SCAN_LOG = $(GRADE_TILE_DIR)/place.log
check-scan-top-2.1: TOP_SCAN_LOG = $(ECO2_DIR)/plan.log
check-scan-top-2.1: CHECK_SESSION = SCAN_BUILD=$(ECO2_CHECKS)/scan_ekf_engine

check-xprop-2.1: XPROP_DESIGN = $(ECO2_DIR)/design.json
check-xprop-2.1: CHECK_SESSION = XPROP_BUILD=$(ECO2_CHECKS)/xprop

check-flat-timing-2.1: CHECK_SESSION = FLAT_BUILD=$(ECO2_CHECKS)/flat_timing FLAT_SDC=$(GRADE_TOP_SDC) FLAT_TILE_PIN_SPREAD=15

# The ECO's finished database against 2.0's abstract: outline, pins and chains, one flop more.
check-floorplan-2.1:
	GRADE_SETTINGS=$(ECO2_SETTINGS) ENGINE_BUILD=$(ECO2_DIR) FLOORPLAN_DB=$(ECO2_DIR)/13_finish.odb \
		FLOORPLAN_LEF=views/2.0/ekf_engine/ekf_engine.lef FLOORPLAN_LEVEL=ekf_engine $(ROUTER_RUN) scripts/check_floorplan.tcl

check-handoff-sdc-2.1:
	@[ -s $(ECO2_DIR)/final.def ] || { echo "FAIL missing $(ECO2_DIR)/final.def"; exit 1; }
	@$(MAKE) --no-print-directory --assume-old=$(ECO2_DIR)/final.def handoff-sdc-check-2.1

check-spares-2.1:
	@[ -s $(ECO2_DIR)/plan.json ] || { echo "FAIL missing $(ECO2_DIR)/plan.json"; exit 1; }
	GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) SPARES_LEVEL=ekf_engine SPARES_DEF=$(ECO2_DIR)/final.def \
		SPARES_IN_USE="$$(python3 -c 'import json, sys; print(" ".join(s["spare"] for s in json.load(open(sys.argv[1]))["spares"]))' $(ECO2_DIR)/plan.json)" \
		$(ROUTER_RUN) scripts/check_spares.tcl

# Release 3.2
# The derivative builds its top again with 2.0's tile, so the tile's checks are the grade's. The
# engine's checks read the derivative's folder, the sign-off command's run on it and its tree, with
# its SRAM and that SRAM's model from the tree.
N48_SIGNOFF := build/signoff/ekf_engine_n48
N48_CHECKS := build/checks/3.2
N48_SRAM_MODEL := $(N48_TREE)/rtl/models/$(N48_SRAM).sv

.PHONY: signoff-checks-3.2 check-slvt-top-3.2 check-scan-top-3.2 check-bank-bound-3.2 check-xprop-3.2 \
	check-flat-timing-3.2 check-floorplan-3.2 check-handoff-sdc-3.2 check-timing-model-3.2 check-spares-3.2 \
	check-tile-files-3.2

signoff-checks-3.2: SIGNOFF_RELEASE = 3.2
signoff-checks-3.2: SIGNOFF_CHECKS = tile-files slvt-top scan-top bank-bound xprop flat-timing floorplan handoff-sdc \
	timing-model spares
signoff-checks-3.2: SIGNOFF_MAKE_OPTIONS = --assume-old=$(GRADE_TILE_DIR)/final.def --assume-old=$(N48_DIR)/final.def

check-tile-files-3.2: check-n48-tile

check-scan-top-3.2 check-bank-bound-3.2 check-flat-timing-3.2: TILE_SIGNOFF = $(GRADE_TILE_SIGNOFF)
check-slvt-top-3.2 check-scan-top-3.2 check-bank-bound-3.2 check-flat-timing-3.2: TOP_SIGNOFF = $(N48_SIGNOFF)

check-slvt-top-3.2: CHECK_SESSION = SRAM_MASTER=$(N48_SRAM)
check-bank-bound-3.2: CHECK_SESSION = SRAM_MASTER=$(N48_SRAM)

check-scan-top-3.2: TILE_SCAN_LOG = $(GRADE_TILE_DIR)/place.log
check-scan-top-3.2: TOP_SCAN_LOG = $(N48_DIR)/place.log
check-scan-top-3.2: SRAM_MODEL = $(N48_SRAM_MODEL)
check-scan-top-3.2: CHECK_SESSION = SCAN_BUILD=$(N48_CHECKS)/scan_ekf_engine

check-xprop-3.2: XPROP_DESIGN = $(N48_DIR)/design.json
# The never-written word that the run reads must lie in the derivative's store, 0 to 623.
check-xprop-3.2: CHECK_SESSION = XPROP_BUILD=$(N48_CHECKS)/xprop XPROP_MODELS=$(N48_TREE)/rtl/models \
	XPROP_PLUSARGS=+unwritten=600

# The tile clock pins land within 15 ps of each other at SS, and the spread across both levels
# is judged with the derates on its extremes as well as without, as 2.0's.
check-flat-timing-3.2: CHECK_SESSION = FLAT_BUILD=$(N48_CHECKS)/flat_timing FLAT_SDC=$(N48_SDC) FLAT_TILE_PIN_SPREAD=15 \
	SRAM_MASTER=$(N48_SRAM)

# The placed database against the derivative's settings. Its outline and pins are its own: the
# sign-off command holds the outline to the pinned limits, and compare-lef-3.2 the pins to 2.0's.
check-floorplan-3.2:
	GRADE_SETTINGS=$(N48_SETTINGS) ENGINE_BUILD=$(N48_DIR) FLOORPLAN_DB=$(N48_DIR)/9_detail_place.odb \
		FLOORPLAN_LEVEL=ekf_engine $(ROUTER_RUN) scripts/check_floorplan.tcl

check-handoff-sdc-3.2:
	@[ -s $(N48_DIR)/final.def ] || { echo "FAIL missing $(N48_DIR)/final.def"; exit 1; }
	@$(MAKE) --no-print-directory --assume-old=$(N48_DIR)/final.def handoff-sdc-check-3.2

# spare cells on the final DEF, with every unit's registers within reach of a group
check-spares-3.2:
	GRADE_SETTINGS=$(N48_SETTINGS) ENGINE_BUILD=$(N48_DIR) SPARES_LEVEL=ekf_engine SPARES_DEF=$(N48_DIR)/final.def \
		$(ROUTER_RUN) scripts/check_spares.tcl

# Release 2.3
# Release 2.3 builds the grade's top again with 2.0's tile, so the tile's checks are the grade's.
# The engine's checks read its folder, the sign-off command's run on it and its tree.
R22_SIGNOFF := build/signoff/ekf_engine_2.3
R22_CHECKS := build/checks/2.3
R22_SRAM_MODEL := $(R22_TREE)/rtl/models/$(R22_SRAM).sv

.PHONY: signoff-checks-2.3 check-slvt-top-2.3 check-scan-top-2.3 check-bank-bound-2.3 check-xprop-2.3 \
	check-flat-timing-2.3 check-floorplan-2.3 check-handoff-sdc-2.3 check-timing-model-2.3 check-spares-2.3 \
	check-tile-files-2.3

signoff-checks-2.3: SIGNOFF_RELEASE = 2.3
signoff-checks-2.3: SIGNOFF_CHECKS = tile-files slvt-top scan-top bank-bound xprop flat-timing floorplan handoff-sdc \
	timing-model spares
signoff-checks-2.3: SIGNOFF_MAKE_OPTIONS = --assume-old=$(GRADE_TILE_DIR)/final.def --assume-old=$(R22_DIR)/final.def

check-tile-files-2.3: check-r22-tile

check-scan-top-2.3 check-bank-bound-2.3 check-flat-timing-2.3: TILE_SIGNOFF = $(GRADE_TILE_SIGNOFF)
check-slvt-top-2.3 check-scan-top-2.3 check-bank-bound-2.3 check-flat-timing-2.3: TOP_SIGNOFF = $(R22_SIGNOFF)

check-slvt-top-2.3: CHECK_SESSION = SRAM_MASTER=$(R22_SRAM)
check-bank-bound-2.3: CHECK_SESSION = SRAM_MASTER=$(R22_SRAM)

check-scan-top-2.3: TILE_SCAN_LOG = $(GRADE_TILE_DIR)/place.log
check-scan-top-2.3: TOP_SCAN_LOG = $(R22_DIR)/place.log
check-scan-top-2.3: SRAM_MODEL = $(R22_SRAM_MODEL)
check-scan-top-2.3: CHECK_SESSION = SCAN_BUILD=$(R22_CHECKS)/scan_ekf_engine

check-xprop-2.3: XPROP_DESIGN = $(R22_DIR)/design.json
check-xprop-2.3: CHECK_SESSION = XPROP_BUILD=$(R22_CHECKS)/xprop XPROP_MODELS=$(R22_TREE)/rtl/models

# The tile clock pins land within 15 ps of each other at SS, and the spread across both levels
# is judged with the derates on its extremes as well as without, as 2.0's.
check-flat-timing-2.3: CHECK_SESSION = FLAT_BUILD=$(R22_CHECKS)/flat_timing FLAT_SDC=$(R22_SDC) FLAT_TILE_PIN_SPREAD=15 \
	SRAM_MASTER=$(R22_SRAM)

# The placed database against the grade's settings, with its pins held to 2.1's abstract.
check-floorplan-2.3:
	GRADE_SETTINGS=$(R22_SETTINGS) ENGINE_BUILD=$(R22_DIR) FLOORPLAN_DB=$(R22_DIR)/9_detail_place.odb \
		FLOORPLAN_LEF=views/2.1/ekf_engine/ekf_engine.lef FLOORPLAN_LEVEL=ekf_engine $(ROUTER_RUN) scripts/check_floorplan.tcl

check-handoff-sdc-2.3:
	@[ -s $(R22_DIR)/final.def ] || { echo "FAIL missing $(R22_DIR)/final.def"; exit 1; }
	@$(MAKE) --no-print-directory --assume-old=$(R22_DIR)/final.def handoff-sdc-check-2.3

# spare cells on the final DEF, with every unit's registers within reach of a group
check-spares-2.3:
	GRADE_SETTINGS=$(R22_SETTINGS) ENGINE_BUILD=$(R22_DIR) SPARES_LEVEL=ekf_engine SPARES_DEF=$(R22_DIR)/final.def \
		$(ROUTER_RUN) scripts/check_spares.tcl
