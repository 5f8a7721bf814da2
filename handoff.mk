# Hand-off views of both levels

# The views come from each level's finished database, which an ECO stage may have rewritten. The
# rules depend on the finish stage's DEF and the merged GDS, so that a clean checkout builds the
# layouts first and a finished layout is never rebuilt for its views.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNERS = ss ff
HANDOFF_SCRIPTS = flow/handoff_load.tcl flow/handoff_views.tcl

.PHONY: handoff handoff-engine handoff-tile handoff-views handoff-sdc-check check-timing-model

# $(call handoff_level,level,finished database,build folder,constraints,model corners)
define handoff_level
$(1)_HANDOFF = $(HANDOFF_DIR)/$(1)
$(1)_TEXT_VIEWS = $(1)/$(1).lef $(5:%=$(1)/$(1)_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_CORNERS:%=$(1)/$(1)_$(mode)_%.sdc))
$(1)_HANDOFF_FILES = $$($(1)_TEXT_VIEWS:%=$(HANDOFF_DIR)/%) $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).v \
	$(HANDOFF_SDC_CORNERS:%=$$($(1)_HANDOFF)/$(1)_%.spef)
$(1)_HANDOFF_RUN = HANDOFF_LEVEL=$(1) HANDOFF_OUT=$$($(1)_HANDOFF) $(ROUTER_RUN)

# GDS: the level's merged layout as it stands
$$($(1)_HANDOFF)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $(1) GDS"
	@cp $(3)/final.gds $$@

# abstract
$$($(1)_HANDOFF)/$(1).lef: $(2) $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) abstract"
	@mkdir -p $$(@D)/work
	@HANDOFF_VIEW=abstract CORNERS=ss $$($(1)_HANDOFF_RUN) -log $$(@D)/work/abstract.log flow/handoff_views.tcl > /dev/null \
		|| { tail -20 $$(@D)/work/abstract.log; exit 1; }

# timing models, each corner in a session of its own, from constraints without driving cells
$$($(1)_HANDOFF)/work/$(1)_model.sdc: $(4)
	@mkdir -p $$(@D)
	@grep -v 'set_driving_cell' $$< > $$@

$$($(1)_HANDOFF)/$(1)_%.lib: $(2) $$($(1)_HANDOFF)/work/$(1)_model.sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) timing model at $$*"
	@HANDOFF_VIEW=liberty CORNERS=$$* HANDOFF_SDC=$$($(1)_HANDOFF)/work/$(1)_model.sdc \
		$$($(1)_HANDOFF_RUN) -log $$(@D)/work/liberty_$$*.log flow/handoff_views.tcl > /dev/null \
		|| { tail -20 $$(@D)/work/liberty_$$*.log; exit 1; }
	@grep '^handoff:' $$(@D)/work/liberty_$$*.log

# netlist with its scan chains, and parasitics
$$($(1)_HANDOFF)/$(1).v $(HANDOFF_SDC_CORNERS:%=$$($(1)_HANDOFF)/$(1)_%.spef) &: $(2) $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) netlist and parasitics"
	@mkdir -p $$($(1)_HANDOFF)/work
	@HANDOFF_VIEW=netlist CORNERS=ss $$($(1)_HANDOFF_RUN) -log $$($(1)_HANDOFF)/work/netlist.log flow/handoff_views.tcl > /dev/null \
		|| { tail -20 $$($(1)_HANDOFF)/work/netlist.log; exit 1; }

# constraints of each mode at each corner, with the port budgets' reference in numbers
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_CORNERS:%=$$($(1)_HANDOFF)/$(1)_$(mode)_%.sdc)): \
$$($(1)_HANDOFF)/$(1)_%.sdc: $(2) $(4) $(HANDOFF_SCRIPTS) flow/handoff_sdc.tcl
	@echo "handoff: $(1) constraints $$*"
	@mkdir -p $$(@D)/work
	@stem=$$*; SIGNOFF_MODE=$$$${stem%_*} CORNERS=$$$${stem##*_} $$($(1)_HANDOFF_RUN) -log $$(@D)/work/sdc_$$*.log \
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

handoff-views: $(HANDOFF_TEXT_VIEWS:%=$(HANDOFF_DIR)/%)
	@for view in $(HANDOFF_TEXT_VIEWS); do \
		mkdir -p views/$$(dirname $$view) && cp $(HANDOFF_DIR)/$$view views/$$view || exit 1; \
	done
	@echo "handoff: $(words $(HANDOFF_TEXT_VIEWS)) views copied to views/"

# The timer alone reads each hand-off constraint file with the netlist, the models and the
# parasitics, and every port must keep the slack that the project's constraints give it. The
# engine's netlist takes the tile's models that its layout was built with.
TIMER ?= sta

define handoff_check
$$($(1)_HANDOFF)/work/check_%.passed: $$($(1)_HANDOFF)/$(1)_%.sdc $$($(1)_HANDOFF)/$(1).v flow/handoff_check.tcl
	@echo "handoff: $(1) constraints $$* in the timer"
	@stem=$$*; export HANDOFF_LEVEL=$(1) HANDOFF_OUT=$$($(1)_HANDOFF) CHECK_TILE_MODELS=$(TOP_DIR) CORNER=$$$${stem##*_}; \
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

check-timing-model: $(ekf_engine_HANDOFF)/ekf_engine.v $(ekf_engine_HANDOFF)/ekf_engine.lef \
		$(HANDOFF_SDC_CORNERS:%=$(ekf_engine_HANDOFF)/ekf_engine_func_%.sdc) \
		$(filter $(HANDOFF_DIR)/%,$(TIMING_MODEL_SS) $(TIMING_MODEL_FF))
	@mkdir -p $(TIMING_MODEL_DIR)
	@CHECK_HANDOFF=$(ekf_engine_HANDOFF) CHECK_DIR=$(TIMING_MODEL_DIR) CHECK_MODEL_SS=$(TIMING_MODEL_SS) \
		CHECK_MODEL_FF=$(TIMING_MODEL_FF) $(ROUTER_RUN) scripts/check_timing_model.tcl 2>&1 \
		| grep -E '^(timing model|PASS|FAIL|TIMING_MODEL)' | tee $(TIMING_MODEL_DIR)/check.log
	@grep -q '^TIMING_MODEL PASS' $(TIMING_MODEL_DIR)/check.log
