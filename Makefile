# Shiyan-EKF build

include tools/tools.mk
include tools/mutants.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth-tile floorplan-tile place-tile equiv-tile synth-top test early clean versions FORCE

TILE_DIR := build/ekf_tile
TOP_DIR := build/ekf_engine
PLATFORM := $(FLOW_HOME)/platforms/asap7

# RTL files, in the order of the design files
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call json_files,designs/ekf_tile.json)
TOP_RTL := $(call json_files,design.json)

all: place-tile place-top

# Record a stage's inputs by content. The stamp is rewritten only when a file or the command differs,
# so a stage is redone when, and only when, what it reads has changed.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# tile synthesis
TILE_SYNTH = $(SYNTHESIS_RUN) -top ekf_tile -out $(TILE_DIR) -sdc constraints/ekf_tile.sdc $(TILE_RTL)

$(TILE_DIR)/synth.sha: FORCE
	$(call stamp,$(TILE_RTL) constraints/ekf_tile.sdc tools/synth.tcl,$(TILE_SYNTH))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.sha
	@echo "synthesis: ekf_tile"
	@$(TILE_SYNTH) > $(TILE_DIR)/synth.log 2>&1 || { tail -20 $(TILE_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(TILE_DIR)/synth_results.txt

synth-tile: $(TILE_DIR)/synth.v

# tile floorplan: outline, pins, taps, power grid and scan flops
TILE_LAYOUT = flow/ekf_tile/run.tcl flow/ekf_tile/settings.tcl flow/ekf_tile/setup.tcl flow/common.tcl
TILE_FLOORPLAN_STAGES = floorplan pins taps power scan_swap
TILE_PLACE_STAGES = global_place scan_stitch detail_place

$(TILE_DIR)/floorplan.sha: $(TILE_DIR)/synth.v FORCE
	$(call stamp,$< constraints/ekf_tile.sdc $(TILE_LAYOUT) $(TILE_FLOORPLAN_STAGES:%=flow/ekf_tile/%.tcl),$(ROUTER_RUN) $(TILE_FLOORPLAN_STAGES))

$(TILE_DIR)/5_scan_swap.odb: $(TILE_DIR)/floorplan.sha
	@echo "floorplan: ekf_tile"
	@STAGES="$(TILE_FLOORPLAN_STAGES)" $(ROUTER_RUN) -log $(TILE_DIR)/floorplan.log flow/ekf_tile/run.tcl > /dev/null \
		|| { tail -20 $(TILE_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|pins|scan swap):' $(TILE_DIR)/floorplan.log

floorplan-tile: $(TILE_DIR)/5_scan_swap.odb

# tile placement: global placement, scan chains, repair and detailed placement
$(TILE_DIR)/place.sha: $(TILE_DIR)/5_scan_swap.odb FORCE
	$(call stamp,$< constraints/ekf_tile.sdc $(TILE_LAYOUT) $(TILE_PLACE_STAGES:%=flow/ekf_tile/%.tcl),$(ROUTER_RUN) $(TILE_PLACE_STAGES))

$(TILE_DIR)/8_detail_place.odb: $(TILE_DIR)/place.sha
	@echo "placement: ekf_tile"
	@STAGES="$(TILE_PLACE_STAGES)" $(ROUTER_RUN) -log $(TILE_DIR)/place.log flow/ekf_tile/run.tcl > /dev/null \
		|| { tail -20 $(TILE_DIR)/place.log; exit 1; }
	@grep -E '^(scan stitch: chain|worst slack|tns|placed:)' $(TILE_DIR)/place.log

place-tile: $(TILE_DIR)/8_detail_place.odb

# the placed tile, scan chains included, against its RTL
equiv-tile: $(TILE_DIR)/8_detail_place.odb
	@echo "equivalence: ekf_tile"
	$(call EQUIVALENCE_CHECK,ekf_tile,$(TILE_RTL),$(TILE_DIR)/8_detail_place.v,$(TILE_DIR)/equivalence)

# top synthesis, with the tiles and SRAMs as hard blocks; the tile's timing model comes from its
# placed database (flow/ekf_engine/rules.mk)
TILE_VIEW_SS := $(TOP_DIR)/ekf_tile_ss.lib
TOP_SYNTH = $(SYNTHESIS_RUN) $(TOP_SYNTH_EFFORT) -top ekf_engine -out $(TOP_DIR) -sdc constraints/ekf_engine.sdc \
	-blackbox ekf_tile -macro_lib $(TILE_VIEW_SS) \
	-macro_lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib -macro_lef $(PLATFORM)/lef/fakeram_256x64.lef $(TOP_RTL)

$(TOP_DIR)/synth.sha: $(TILE_VIEW_SS) FORCE
	$(call stamp,$(TOP_RTL) $(TILE_VIEW_SS) constraints/ekf_engine.sdc tools/synth.tcl,$(TOP_SYNTH))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sha
	@echo "synthesis: ekf_engine"
	@$(TOP_SYNTH) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(TOP_DIR)/synth_results.txt

synth-top: $(TOP_DIR)/synth.v

# testbench on the RTL at both levels
test:
	signoff run signoff/ekf_tile.toml --only lock,design,bench
	signoff run signoff/ekf_engine.toml --only lock,design,bench

# constraints and taps of each placed level before routing
early: $(TILE_DIR)/8_detail_place.odb $(TOP_DIR)/9_detail_place.odb
	signoff run signoff/ekf_tile.toml --early $(TILE_DIR)/8_detail_place.def
	signoff run signoff/ekf_engine.toml --early $(TOP_DIR)/9_detail_place.def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(TILE_DIR) $(TOP_DIR)

# the tile's clock tree, routing, GDS and views
include flow/ekf_tile/backend.mk

# the engine's layout
include flow/ekf_engine/rules.mk

# release 1.1, the ECO on the routed top
include eco/eco1.mk

# release 2.0, the 1.0 GHz grade
include grade/grade.mk

# release 2.1, the metal-only ECO of the grade's routed top
include eco/eco2.mk

# release 2.3, the port transfer and tile reset mends on the grade's top
include eco/ports.mk

# release 3.2, the 48-state derivative on 128-word banks with the port transfer and tile reset mends
include derivative/n48.mk

# hand-off views of both levels
include handoff.mk

# continuous integration
include ci.mk

# sign-off of both levels, with the project's own checks
include signoff.mk
