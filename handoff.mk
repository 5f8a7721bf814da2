# Hand-off views of both levels

# The views come from each level's finished database, which an ECO stage may have rewritten. The
# rules depend on the finish stage's DEF and the merged GDS, so that a clean checkout builds the
# layouts first and a finished layout is never rebuilt for its views.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNERS = ss ff
HANDOFF_SCRIPTS = flow/handoff_load.tcl flow/handoff_views.tcl

.PHONY: handoff handoff-engine handoff-tile handoff-views handoff-sdc-check check-timing-model

# $(call handoff_level,level,finished database,build folder,constraints,model corners[,release,session variables])
# A later release names its folder (1.1/), which its views take under the hand-off folder and
# views/, and its variables in their names: $(1.1/ekf_engine_HANDOFF).
define handoff_level
$(6)$(1)_HANDOFF = $(HANDOFF_DIR)/$(6)$(1)
$(6)$(1)_TEXT_VIEWS = $(6)$(1)/$(1).lef $(5:%=$(6)$(1)/$(1)_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_CORNERS:%=$(6)$(1)/$(1)_$(mode)_%.sdc))
$(6)$(1)_HANDOFF_FILES = $$($(6)$(1)_TEXT_VIEWS:%=$(HANDOFF_DIR)/%) $$($(6)$(1)_HANDOFF)/$(1).gds $$($(6)$(1)_HANDOFF)/$(1).v \
	$(HANDOFF_SDC_CORNERS:%=$$($(6)$(1)_HANDOFF)/$(1)_%.spef)
$(6)$(1)_HANDOFF_RUN = $(if $(7),$(7) )HANDOFF_LEVEL=$(1) HANDOFF_OUT=$$($(6)$(1)_HANDOFF) $(ROUTER_RUN)

# GDS: the level's merged layout as it stands
$$($(6)$(1)_HANDOFF)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $(1) GDS"
	@cp $(3)/final.gds $$@

# abstract
$$($(6)$(1)_HANDOFF)/$(1).lef: $(2) $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) abstract"
	@mkdir -p $$(@D)/work
	@HANDOFF_VIEW=abstract CORNERS=ss $$($(6)$(1)_HANDOFF_RUN) -log $$(@D)/work/abstract.log flow/handoff_views.tcl > /dev/null \
		|| { tail -20 $$(@D)/work/abstract.log; exit 1; }

# timing models, each corner in a session of its own, from constraints without driving cells
$$($(6)$(1)_HANDOFF)/work/$(1)_model.sdc: $(4)
	@mkdir -p $$(@D)
	@grep -v 'set_driving_cell' $$< > $$@

$$($(6)$(1)_HANDOFF)/$(1)_%.lib: $(2) $$($(6)$(1)_HANDOFF)/work/$(1)_model.sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) timing model at $$*"
	@HANDOFF_VIEW=liberty CORNERS=$$* HANDOFF_SDC=$$($(6)$(1)_HANDOFF)/work/$(1)_model.sdc \
		$$($(6)$(1)_HANDOFF_RUN) -log $$(@D)/work/liberty_$$*.log flow/handoff_views.tcl > /dev/null \
		|| { tail -20 $$(@D)/work/liberty_$$*.log; exit 1; }
	@grep '^handoff:' $$(@D)/work/liberty_$$*.log

# netlist with its scan chains, and parasitics
$$($(6)$(1)_HANDOFF)/$(1).v $(HANDOFF_SDC_CORNERS:%=$$($(6)$(1)_HANDOFF)/$(1)_%.spef) &: $(2) $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) netlist and parasitics"
	@mkdir -p $$($(6)$(1)_HANDOFF)/work
	@HANDOFF_VIEW=netlist CORNERS=ss $$($(6)$(1)_HANDOFF_RUN) -log $$($(6)$(1)_HANDOFF)/work/netlist.log flow/handoff_views.tcl > /dev/null \
		|| { tail -20 $$($(6)$(1)_HANDOFF)/work/netlist.log; exit 1; }

# constraints of each mode at each corner, with the port budgets' reference in numbers
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_CORNERS:%=$$($(6)$(1)_HANDOFF)/$(1)_$(mode)_%.sdc)): \
$$($(6)$(1)_HANDOFF)/$(1)_%.sdc: $(2) $(4) $(HANDOFF_SCRIPTS) flow/handoff_sdc.tcl
	@echo "handoff: $(1) constraints $$*"
	@mkdir -p $$(@D)/work
	@stem=$$*; SIGNOFF_MODE=$$$${stem%_*} CORNERS=$$$${stem##*_} $$($(6)$(1)_HANDOFF_RUN) -log $$(@D)/work/sdc_$$*.log \
		flow/handoff_sdc.tcl > /dev/null || { tail -20 $$(@D)/work/sdc_$$*.log; exit 1; }
	@grep '^handoff:' $$(@D)/work/sdc_$$*.log
endef

$(eval $(call handoff_level,ekf_engine,$(TOP_DIR)/final.def,$(TOP_DIR),constraints/ekf_engine.sdc,ss ff))
$(eval $(call handoff_level,ekf_tile,$(TILE_DIR)/final.def,$(TILE_DIR),constraints/ekf_tile.sdc,ss tt ff))

handoff-engine: $(ekf_engine_HANDOFF_FILES)
handoff-tile: $(ekf_tile_HANDOFF_FILES)
handoff: handoff-engine handoff-tile

# The abstracts, timing models and constraints are committed in views/, which integration reads
# first. This copies the ones just built over them.
HANDOFF_TEXT_VIEWS = $(ekf_engine_TEXT_VIEWS) $(ekf_tile_TEXT_VIEWS)

# Each release's target names its own views in COPIED_VIEWS and shares the recipe.
handoff-views: COPIED_VIEWS = $(HANDOFF_TEXT_VIEWS)
handoff-views: $(HANDOFF_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)

handoff-views handoff-views-1.1 handoff-views-tile-2.0 handoff-views-engine-2.0 handoff-views-2.1 handoff-views-2.3 handoff-views-3.2:
	@for view in $(COPIED_VIEWS); do \
		mkdir -p views/$$(dirname $$view) && cp $(HANDOFF_DIR)/$$view views/$$view || exit 1; \
	done
	@echo "handoff: $(words $(COPIED_VIEWS)) views copied to views/"

# The timer alone reads each hand-off constraint file with the netlist, the models and the
# parasitics, and every port must keep the slack that the project's constraints give it. The
# engine's netlist takes the tile's models that its layout was built with.
TIMER ?= sta

# $(call handoff_check,level,constraints[,release[,session variables]])
# The session variables come last, so that they may name another folder for the tile's models.
define handoff_check
$$($(3)$(1)_HANDOFF)/work/check_%.passed: $$($(3)$(1)_HANDOFF)/$(1)_%.sdc $$($(3)$(1)_HANDOFF)/$(1).v flow/handoff_check.tcl
	@echo "handoff: $(1) constraints $$* in the timer"
	@stem=$$*; export HANDOFF_LEVEL=$(1) HANDOFF_OUT=$$($(3)$(1)_HANDOFF) CHECK_TILE_MODELS=$(TOP_DIR) CORNER=$$$${stem##*_}$(if $(4), $(4)); \
	SIGNOFF_MODE=$$$${stem%_*} CHECK_SDC=$(2) CHECK_SLACKS=$$(@D)/check_$$*.project \
		$(TIMER) -no_splash -exit flow/handoff_check.tcl > $$(@D)/check_$$*_project.log 2>&1 \
		|| { grep '^check:' $$(@D)/check_$$*_project.log; exit 1; }; \
	CHECK_SDC=$$< CHECK_SLACKS=$$(@D)/check_$$*.handoff CHECK_AGAINST=$$(@D)/check_$$*.project \
		$(TIMER) -no_splash -exit flow/handoff_check.tcl > $$(@D)/check_$$*.log 2>&1 \
		|| { grep '^check:' $$(@D)/check_$$*.log; exit 1; }
	@grep -E '^check: (.* read without|PASS)' $$(@D)/check_$$*.log
	@touch $$@
endef

$(eval $(call handoff_check,ekf_engine,constraints/ekf_engine.sdc))
$(eval $(call handoff_check,ekf_tile,constraints/ekf_tile.sdc))

HANDOFF_CHECKS = $(foreach level,ekf_engine ekf_tile,$(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(HANDOFF_DIR)/$(level)/work/check_$(mode)_%.passed)))

handoff-sdc-check: $(HANDOFF_CHECKS)

# the engine's timing model at SS and FF against its routed netlist, with the port budgets
TIMING_MODEL_DIR ?= $(HANDOFF_DIR)/check_timing_model
TIMING_MODEL_SS ?= $(ekf_engine_HANDOFF)/ekf_engine_ss.lib
TIMING_MODEL_FF ?= $(ekf_engine_HANDOFF)/ekf_engine_ff.lib

# $(call timing_model_check,target,hand-off folder,check folder,SS model,FF model[,session variables])
# gives a release's target its inputs and the variables of the recipe that the releases share.
define timing_model_check
$(1): $(2)/ekf_engine.v $(2)/ekf_engine.lef \
		$(HANDOFF_SDC_CORNERS:%=$(2)/ekf_engine_func_%.sdc) \
		$(filter $(HANDOFF_DIR)/%,$(4) $(5))
$(1): TIMING_CHECK_HANDOFF = $(2)
$(1): TIMING_CHECK_DIR = $(3)
$(1): TIMING_CHECK_SS = $(4)
$(1): TIMING_CHECK_FF = $(5)
$(1): TIMING_CHECK_SESSION = $(6)
endef

$(eval $(call timing_model_check,check-timing-model,$(ekf_engine_HANDOFF),$(TIMING_MODEL_DIR),$(TIMING_MODEL_SS),$(TIMING_MODEL_FF)))

check-timing-model check-timing-model-1.1 check-timing-model-2.0 check-timing-model-2.1 check-timing-model-2.3 check-timing-model-3.2:
	@mkdir -p $(TIMING_CHECK_DIR)
	@$(TIMING_CHECK_SESSION:%=% )CHECK_HANDOFF=$(TIMING_CHECK_HANDOFF) CHECK_DIR=$(TIMING_CHECK_DIR) CHECK_MODEL_SS=$(TIMING_CHECK_SS) \
		CHECK_MODEL_FF=$(TIMING_CHECK_FF) $(ROUTER_RUN) scripts/check_timing_model.tcl 2>&1 \
		| grep -E '^(timing model|PASS|FAIL|TIMING_MODEL)' | tee $(TIMING_CHECK_DIR)/check.log
	@grep -q '^TIMING_MODEL PASS' $(TIMING_CHECK_DIR)/check.log

# Release 1.1
# The release changes the engine alone, by an ECO on 1.0's routed database. Its views are written
# from the ECO folder's finished database by the same rules as 1.0's, into 1.1/ under the hand-off
# folder, and the tile keeps its 1.0 views.
ECO1_DIR ?= build/ekf_engine_eco1
ECO1_TILE_VIEWS = ekf_tile.lef ekf_tile_ss.lib ekf_tile_ff.lib
ECO1_TILE_CHECK = $(HANDOFF_DIR)/1.1/ekf_engine/work/tile_views.same

.PHONY: handoff-1.1 handoff-views-1.1 handoff-sdc-check-1.1 check-timing-model-1.1 compare-lef-1.1 compare-liberty-1.1

# Check that the ECO folder holds the tile views that 1.0's layout read. The 1.1 models are written
# with them, and the checks time the tiles with 1.0's models, so every view of 1.1 waits for this.
$(ECO1_TILE_CHECK): $(ECO1_TILE_VIEWS:%=$(ECO1_DIR)/%)
	@mkdir -p $(@D)
	@for view in $(ECO1_TILE_VIEWS); do \
		cmp -s $(TOP_DIR)/$$view $(ECO1_DIR)/$$view \
			|| { echo "handoff: $(ECO1_DIR)/$$view is not the $(TOP_DIR)/$$view of 1.0"; exit 1; }; \
	done
	@echo "handoff: $(ECO1_DIR) holds the tile views of 1.0"
	@touch $@

$(eval $(call handoff_level,ekf_engine,$(ECO1_DIR)/final.def $(ECO1_TILE_CHECK),$(ECO1_DIR),constraints/ekf_engine.sdc,ss ff,1.1/,ENGINE_BUILD=$(ECO1_DIR)))
$(eval $(call handoff_check,ekf_engine,constraints/ekf_engine.sdc,1.1/))

handoff-1.1: $(1.1/ekf_engine_HANDOFF_FILES)

handoff-views-1.1: COPIED_VIEWS = $(1.1/ekf_engine_TEXT_VIEWS)
handoff-views-1.1: $(1.1/ekf_engine_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)

handoff-sdc-check-1.1: $(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(1.1/ekf_engine_HANDOFF)/work/check_$(mode)_%.passed))

# the 1.1 models against the ECO's routed netlist
ECO1_TIMING_MODEL_DIR ?= $(HANDOFF_DIR)/1.1/check_timing_model
ECO1_TIMING_MODEL_SS ?= $(1.1/ekf_engine_HANDOFF)/ekf_engine_ss.lib
ECO1_TIMING_MODEL_FF ?= $(1.1/ekf_engine_HANDOFF)/ekf_engine_ff.lib

$(eval $(call timing_model_check,check-timing-model-1.1,$(1.1/ekf_engine_HANDOFF),$(ECO1_TIMING_MODEL_DIR),\
	$(ECO1_TIMING_MODEL_SS),$(ECO1_TIMING_MODEL_FF),ENGINE_BUILD=$(ECO1_DIR)))

# Compare the 1.1 abstract and models with the committed views of 1.0. The abstract must keep every
# pin and the outline. The models' differences are listed and not failed, since the ECO changes
# logic behind the ports.
ECO1_COMPARE = $(HANDOFF_DIR)/1.1/compare

compare-lef-1.1: views/ekf_engine/ekf_engine.lef $(1.1/ekf_engine_HANDOFF)/ekf_engine.lef
	@mkdir -p $(ECO1_COMPARE)
	@python3 scripts/compare_lef.py $^ | tee $(ECO1_COMPARE)/lef.txt; exit $${PIPESTATUS[0]}

compare-liberty-1.1: $(1.1/ekf_engine_HANDOFF)/ekf_engine_ss.lib $(1.1/ekf_engine_HANDOFF)/ekf_engine_ff.lib
	@mkdir -p $(ECO1_COMPARE)
	@for corner in ss ff; do \
		python3 scripts/compare_liberty.py views/ekf_engine/ekf_engine_$$corner.lib \
			$(1.1/ekf_engine_HANDOFF)/ekf_engine_$$corner.lib --out $(ECO1_COMPARE)/liberty_$$corner.txt || exit 1; \
	done

# Release 2.0
# The 1.0 GHz grade builds both levels again, in its own folders (grade/grade.mk). Their views are
# written by the same rules as 1.0's into 2.0/ under the hand-off folder, the tile's beside the
# top's, and each session reads the grade's settings over 1.0's. The grade may place SLVT cells,
# so the timer's own sessions read that flavour too.
GRADE_VT_FLAVOURS = "LVT RVT SLVT"
GRADE_TOP_TILE_CHECK = $(HANDOFF_DIR)/2.0/ekf_engine/work/tile_views.same
GRADE_TILE_VIEW_NAMES = ekf_tile.lef ekf_tile_ss.lib ekf_tile_ff.lib

.PHONY: handoff-2.0 handoff-tile-2.0 handoff-engine-2.0 handoff-views-2.0 handoff-views-tile-2.0 \
	handoff-views-engine-2.0 handoff-sdc-check-2.0 handoff-sdc-check-tile-2.0 handoff-sdc-check-engine-2.0 \
	check-timing-model-2.0 compare-lef-2.0 compare-liberty-2.0

# Check that the top's folder holds the grade tile's own views, which its layout and its hand-off
# sessions read, so that the top's views of 2.0 are written with them.
$(GRADE_TOP_TILE_CHECK): $(GRADE_TILE_VIEW_NAMES:%=$(GRADE_TOP_DIR)/%)
	@mkdir -p $(@D)
	@for view in $(GRADE_TILE_VIEW_NAMES); do \
		cmp -s $(GRADE_TILE_VIEWS)/$$view $(GRADE_TOP_DIR)/$$view \
			|| { echo "handoff: $(GRADE_TOP_DIR)/$$view is not the grade's tile view $(GRADE_TILE_VIEWS)/$$view"; exit 1; }; \
	done
	@echo "handoff: $(GRADE_TOP_DIR) holds the tile views of 2.0"
	@touch $@

$(eval $(call handoff_level,ekf_tile,$(GRADE_TILE_DIR)/final.def,$(GRADE_TILE_DIR),$(GRADE_TILE_SDC),ss tt ff,2.0/,\
	GRADE_SETTINGS=$(GRADE_TILE_SETTINGS)))
$(eval $(call handoff_level,ekf_engine,$(GRADE_TOP_DIR)/final.def $(GRADE_TOP_TILE_CHECK),$(GRADE_TOP_DIR),$(GRADE_TOP_SDC),ss ff,2.0/,\
	GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) ENGINE_BUILD=$(GRADE_TOP_DIR)))

handoff-tile-2.0: $(2.0/ekf_tile_HANDOFF_FILES)
handoff-engine-2.0: $(2.0/ekf_engine_HANDOFF_FILES)
handoff-2.0: handoff-tile-2.0 handoff-engine-2.0

handoff-views-tile-2.0: COPIED_VIEWS = $(2.0/ekf_tile_TEXT_VIEWS)
handoff-views-tile-2.0: $(2.0/ekf_tile_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)
handoff-views-engine-2.0: COPIED_VIEWS = $(2.0/ekf_engine_TEXT_VIEWS)
handoff-views-engine-2.0: $(2.0/ekf_engine_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)
handoff-views-2.0: handoff-views-tile-2.0 handoff-views-engine-2.0

# each hand-off constraint file of both levels in the timer, the top's tiles timed by the grade's models
$(eval $(call handoff_check,ekf_tile,$(GRADE_TILE_SDC),2.0/,CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))
$(eval $(call handoff_check,ekf_engine,$(GRADE_TOP_SDC),2.0/,CHECK_TILE_MODELS=$(GRADE_TOP_DIR) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))

handoff-sdc-check-tile-2.0: $(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(2.0/ekf_tile_HANDOFF)/work/check_$(mode)_%.passed))
handoff-sdc-check-engine-2.0: $(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(2.0/ekf_engine_HANDOFF)/work/check_$(mode)_%.passed))
handoff-sdc-check-2.0: handoff-sdc-check-tile-2.0 handoff-sdc-check-engine-2.0

# the 2.0 models against the grade top's routed netlist
GRADE_TIMING_MODEL_DIR ?= $(HANDOFF_DIR)/2.0/check_timing_model
GRADE_TIMING_MODEL_SS ?= $(2.0/ekf_engine_HANDOFF)/ekf_engine_ss.lib
GRADE_TIMING_MODEL_FF ?= $(2.0/ekf_engine_HANDOFF)/ekf_engine_ff.lib

$(eval $(call timing_model_check,check-timing-model-2.0,$(2.0/ekf_engine_HANDOFF),$(GRADE_TIMING_MODEL_DIR),\
	$(GRADE_TIMING_MODEL_SS),$(GRADE_TIMING_MODEL_FF),\
	GRADE_SETTINGS=$(GRADE_TOP_SETTINGS) ENGINE_BUILD=$(GRADE_TOP_DIR) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))

# Compare the 2.0 abstract and models with the committed views of 1.1, whose slot the grade takes.
# The abstract must keep the outline, every pin with its layers and shapes, and the pins' order
# along each edge; the obstructions may gain the SLVT implant layers and are only listed. The
# models' differences are listed and not failed, since every level was built again.
GRADE_COMPARE = $(HANDOFF_DIR)/2.0/compare

compare-lef-2.0: views/1.1/ekf_engine/ekf_engine.lef $(2.0/ekf_engine_HANDOFF)/ekf_engine.lef
	@mkdir -p $(GRADE_COMPARE)
	@python3 scripts/compare_lef.py --pins-and-outline $^ | tee $(GRADE_COMPARE)/lef.txt; exit $${PIPESTATUS[0]}

compare-liberty-2.0: $(2.0/ekf_engine_HANDOFF)/ekf_engine_ss.lib $(2.0/ekf_engine_HANDOFF)/ekf_engine_ff.lib
	@mkdir -p $(GRADE_COMPARE)
	@for corner in ss ff; do \
		python3 scripts/compare_liberty.py views/1.1/ekf_engine/ekf_engine_$$corner.lib \
			$(2.0/ekf_engine_HANDOFF)/ekf_engine_$$corner.lib --out $(GRADE_COMPARE)/liberty_$$corner.txt || exit 1; \
	done

# Release 2.1, the metal-only ECO of the grade's top. Its views are written from the ECO folder's
# finished database by the same rules, into 2.1/ under the hand-off folder; the tile's stay 2.0's.
ECO2_SETTINGS := flow/ekf_engine/settings_eco2.tcl
ECO2_TOP_TILE_CHECK = $(HANDOFF_DIR)/2.1/ekf_engine/work/tile_views.same

.PHONY: handoff-2.1 handoff-views-2.1 handoff-sdc-check-2.1 check-timing-model-2.1 compare-lef-2.1 compare-liberty-2.1

# Check that the ECO folder holds the grade tile's own views, which its sessions read.
$(ECO2_TOP_TILE_CHECK): $(GRADE_TILE_VIEW_NAMES:%=$(ECO2_DIR)/%)
	@mkdir -p $(@D)
	@for view in $(GRADE_TILE_VIEW_NAMES); do \
		cmp -s $(GRADE_TILE_VIEWS)/$$view $(ECO2_DIR)/$$view \
			|| { echo "handoff: $(ECO2_DIR)/$$view is not the grade's tile view $(GRADE_TILE_VIEWS)/$$view"; exit 1; }; \
	done
	@echo "handoff: $(ECO2_DIR) holds the tile views of 2.0"
	@touch $@

$(eval $(call handoff_level,ekf_engine,$(ECO2_DIR)/final.def $(ECO2_TOP_TILE_CHECK),$(ECO2_DIR),$(GRADE_TOP_SDC),ss ff,2.1/,\
	GRADE_SETTINGS=$(ECO2_SETTINGS) ENGINE_BUILD=$(ECO2_DIR)))
$(eval $(call handoff_check,ekf_engine,$(GRADE_TOP_SDC),2.1/,CHECK_TILE_MODELS=$(ECO2_DIR) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))

handoff-2.1 handoff-engine-2.1: $(2.1/ekf_engine_HANDOFF_FILES)

handoff-views-2.1: COPIED_VIEWS = $(2.1/ekf_engine_TEXT_VIEWS)
handoff-views-2.1: $(2.1/ekf_engine_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)

handoff-sdc-check-2.1: $(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(2.1/ekf_engine_HANDOFF)/work/check_$(mode)_%.passed))

# the 2.1 models against the ECO's routed netlist
ECO2_TIMING_MODEL_DIR ?= $(HANDOFF_DIR)/2.1/check_timing_model

$(eval $(call timing_model_check,check-timing-model-2.1,$(2.1/ekf_engine_HANDOFF),$(ECO2_TIMING_MODEL_DIR),\
	$(2.1/ekf_engine_HANDOFF)/ekf_engine_ss.lib,$(2.1/ekf_engine_HANDOFF)/ekf_engine_ff.lib,\
	GRADE_SETTINGS=$(ECO2_SETTINGS) ENGINE_BUILD=$(ECO2_DIR) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))

# Compare the 2.1 abstract and models with the committed views of 2.0. A metal-only change keeps
# the outline, every pin with its layers and shapes, and their order; the models' differences are
# listed and not failed.
ECO2_COMPARE = $(HANDOFF_DIR)/2.1/compare

compare-lef-2.1: views/2.0/ekf_engine/ekf_engine.lef $(2.1/ekf_engine_HANDOFF)/ekf_engine.lef
	@mkdir -p $(ECO2_COMPARE)
	@python3 scripts/compare_lef.py --pins-and-outline $^ | tee $(ECO2_COMPARE)/lef.txt; exit $${PIPESTATUS[0]}

compare-liberty-2.1: $(2.1/ekf_engine_HANDOFF)/ekf_engine_ss.lib $(2.1/ekf_engine_HANDOFF)/ekf_engine_ff.lib
	@mkdir -p $(ECO2_COMPARE)
	@for corner in ss ff; do \
		python3 scripts/compare_liberty.py views/2.0/ekf_engine/ekf_engine_$$corner.lib \
			$(2.1/ekf_engine_HANDOFF)/ekf_engine_$$corner.lib --out $(ECO2_COMPARE)/liberty_$$corner.txt || exit 1; \
	done

# Release 2.3, the grade's top built again with the port transfer mend. Its top's views are
# written from its own folder's finished database by the same rules, into 2.3/ under the hand-off
# folder; the tile's stay 2.0's.
R22_TOP_TILE_CHECK = $(HANDOFF_DIR)/2.3/ekf_engine/work/tile_views.same
R22_HANDOFF_SESSION = GRADE_SETTINGS=$(R22_SETTINGS) ENGINE_BUILD=$(R22_DIR) SRAM_MASTER=$(R22_SRAM)

.PHONY: handoff-2.3 handoff-engine-2.3 handoff-views-2.3 handoff-sdc-check-2.3 check-timing-model-2.3 compare-lef-2.3 \
	compare-liberty-2.3

# Check that the release's folder holds the grade tile's own views, which its sessions read.
$(R22_TOP_TILE_CHECK): $(GRADE_TILE_VIEW_NAMES:%=$(R22_DIR)/%)
	@mkdir -p $(@D)
	@for view in $(GRADE_TILE_VIEW_NAMES); do \
		cmp -s $(GRADE_TILE_VIEWS)/$$view $(R22_DIR)/$$view \
			|| { echo "handoff: $(R22_DIR)/$$view is not the grade's tile view $(GRADE_TILE_VIEWS)/$$view"; exit 1; }; \
	done
	@echo "handoff: $(R22_DIR) holds the tile views of 2.0"
	@touch $@

$(eval $(call handoff_level,ekf_engine,$(R22_DIR)/final.def $(R22_TOP_TILE_CHECK),$(R22_DIR),$(R22_SDC),ss ff,2.3/,\
	$(R22_HANDOFF_SESSION)))
$(eval $(call handoff_check,ekf_engine,$(R22_SDC),2.3/,CHECK_TILE_MODELS=$(R22_DIR) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS) \
	SRAM_MASTER=$(R22_SRAM)))

handoff-2.3 handoff-engine-2.3: $(2.3/ekf_engine_HANDOFF_FILES)

handoff-views-2.3: COPIED_VIEWS = $(2.3/ekf_engine_TEXT_VIEWS)
handoff-views-2.3: $(2.3/ekf_engine_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)

handoff-sdc-check-2.3: $(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(2.3/ekf_engine_HANDOFF)/work/check_$(mode)_%.passed))

# the 2.3 models against its routed netlist
R22_TIMING_MODEL_DIR ?= $(HANDOFF_DIR)/2.3/check_timing_model

$(eval $(call timing_model_check,check-timing-model-2.3,$(2.3/ekf_engine_HANDOFF),$(R22_TIMING_MODEL_DIR),\
	$(2.3/ekf_engine_HANDOFF)/ekf_engine_ss.lib,$(2.3/ekf_engine_HANDOFF)/ekf_engine_ff.lib,\
	$(R22_HANDOFF_SESSION) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))

# Compare the 2.3 abstract with 2.1's, failing on a changed pin or outline, and list the models'
# differences from 2.1's.
R22_COMPARE = $(HANDOFF_DIR)/2.3/compare

compare-lef-2.3: views/2.2/ekf_engine/ekf_engine.lef $(2.3/ekf_engine_HANDOFF)/ekf_engine.lef
	@mkdir -p $(R22_COMPARE)
	@python3 scripts/compare_lef.py --pins-and-outline $^ | tee $(R22_COMPARE)/lef.txt; exit $${PIPESTATUS[0]}

compare-liberty-2.3: $(2.3/ekf_engine_HANDOFF)/ekf_engine_ss.lib $(2.3/ekf_engine_HANDOFF)/ekf_engine_ff.lib
	@mkdir -p $(R22_COMPARE)
	@for corner in ss ff; do \
		python3 scripts/compare_liberty.py views/2.2/ekf_engine/ekf_engine_$$corner.lib \
			$(2.3/ekf_engine_HANDOFF)/ekf_engine_$$corner.lib --out $(R22_COMPARE)/liberty_$$corner.txt || exit 1; \
	done

# Release 3.2, the 48-state derivative with the port transfer mend. Its top's views are written from its own folder's finished
# database by the same rules, into 3.2/ under the hand-off folder; the tile's stay 2.0's. The
# timer's sessions read the derivative's SRAM.
N48_TOP_TILE_CHECK = $(HANDOFF_DIR)/3.2/ekf_engine/work/tile_views.same
N48_HANDOFF_SESSION = GRADE_SETTINGS=$(N48_SETTINGS) ENGINE_BUILD=$(N48_DIR) SRAM_MASTER=$(N48_SRAM)

.PHONY: handoff-3.2 handoff-engine-3.2 handoff-views-3.2 handoff-sdc-check-3.2 check-timing-model-3.2 compare-lef-3.2 \
	compare-liberty-3.2

# Check that the derivative's folder holds the grade tile's own views, which its sessions read.
$(N48_TOP_TILE_CHECK): $(GRADE_TILE_VIEW_NAMES:%=$(N48_DIR)/%)
	@mkdir -p $(@D)
	@for view in $(GRADE_TILE_VIEW_NAMES); do \
		cmp -s $(GRADE_TILE_VIEWS)/$$view $(N48_DIR)/$$view \
			|| { echo "handoff: $(N48_DIR)/$$view is not the grade's tile view $(GRADE_TILE_VIEWS)/$$view"; exit 1; }; \
	done
	@echo "handoff: $(N48_DIR) holds the tile views of 2.0"
	@touch $@

$(eval $(call handoff_level,ekf_engine,$(N48_DIR)/final.def $(N48_TOP_TILE_CHECK),$(N48_DIR),$(N48_SDC),ss ff,3.2/,\
	$(N48_HANDOFF_SESSION)))
$(eval $(call handoff_check,ekf_engine,$(N48_SDC),3.2/,CHECK_TILE_MODELS=$(N48_DIR) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS) \
	SRAM_MASTER=$(N48_SRAM)))

handoff-3.2 handoff-engine-3.2: $(3.2/ekf_engine_HANDOFF_FILES)

handoff-views-3.2: COPIED_VIEWS = $(3.2/ekf_engine_TEXT_VIEWS)
handoff-views-3.2: $(3.2/ekf_engine_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)

handoff-sdc-check-3.2: $(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_SDC_CORNERS:%=$(3.2/ekf_engine_HANDOFF)/work/check_$(mode)_%.passed))

# the 3.2 models against the derivative's routed netlist
N48_TIMING_MODEL_DIR ?= $(HANDOFF_DIR)/3.2/check_timing_model

$(eval $(call timing_model_check,check-timing-model-3.2,$(3.2/ekf_engine_HANDOFF),$(N48_TIMING_MODEL_DIR),\
	$(3.2/ekf_engine_HANDOFF)/ekf_engine_ss.lib,$(3.2/ekf_engine_HANDOFF)/ekf_engine_ff.lib,\
	$(N48_HANDOFF_SESSION) CHECK_VT_FLAVOURS=$(GRADE_VT_FLAVOURS)))

# Compare the 3.2 abstract with 2.0's: the same ports on the same sides in the same order, with the
# outline and the moved pins listed. The models' differences from 2.0's are listed and not failed.
N48_COMPARE = $(HANDOFF_DIR)/3.2/compare

compare-lef-3.2: views/2.0/ekf_engine/ekf_engine.lef $(3.2/ekf_engine_HANDOFF)/ekf_engine.lef
	@mkdir -p $(N48_COMPARE)
	@python3 scripts/compare_lef.py --ports-sides-and-order $^ > $(N48_COMPARE)/lef.txt; status=$$?; \
		grep -v '^lef: moved:' $(N48_COMPARE)/lef.txt; echo "lef: $$(grep -c '^lef: moved:' $(N48_COMPARE)/lef.txt) moved shapes listed in $(N48_COMPARE)/lef.txt"; exit $$status

compare-liberty-3.2: $(3.2/ekf_engine_HANDOFF)/ekf_engine_ss.lib $(3.2/ekf_engine_HANDOFF)/ekf_engine_ff.lib
	@mkdir -p $(N48_COMPARE)
	@for corner in ss ff; do \
		python3 scripts/compare_liberty.py views/2.0/ekf_engine/ekf_engine_$$corner.lib \
			$(3.2/ekf_engine_HANDOFF)/ekf_engine_$$corner.lib --out $(N48_COMPARE)/liberty_$$corner.txt || exit 1; \
	done

# SHA-256 of every release's final DEFs, netlists and hand-off views other than the GDS, whose
# header holds the time it was written. runs/layout-sums.txt keeps the sums of a clean build whose
# views all equalled the committed ones (release-2.1), so that a later build can be held to it
# byte for byte.
LAYOUT_SUM_FILES = $(foreach dir,$(TILE_DIR) $(TOP_DIR) $(ECO1_DIR) $(GRADE_TILE_DIR) $(GRADE_TOP_DIR) $(ECO2_DIR),\
	$(dir)/final.def $(dir)/final.v) \
	$(foreach view,ekf_tile ekf_engine 1.1/ekf_engine 2.0/ekf_tile 2.0/ekf_engine 2.1/ekf_engine,\
	$(filter-out %.gds,$(wildcard $(HANDOFF_DIR)/$(view)/ekf_*.*)))

.PHONY: layout-sums check-layout-sums

layout-sums:
	@for file in $(LAYOUT_SUM_FILES); do [ -s $$file ] || { echo "layout sums: missing $$file"; exit 1; }; done
	@{ echo "# SHA-256 of the releases' layouts and views, written by make layout-sums (handoff.mk)"; \
	  sha256sum $(LAYOUT_SUM_FILES); } > runs/layout-sums.txt
	@echo "layout sums: $(words $(LAYOUT_SUM_FILES)) files in runs/layout-sums.txt"

check-layout-sums:
	@grep -v '^#' runs/layout-sums.txt | sha256sum --check --strict --quiet - \
		&& echo "layout sums: PASS, $$(grep -vc '^#' runs/layout-sums.txt) files as recorded"
