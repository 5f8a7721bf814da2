# Release 1.1: the covariance port's status word, a functional ECO on release 1.0's routed top

ECO1_DIR ?= build/ekf_engine_eco1
ECO1_PATCH := eco/status-word.patch
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.py model/tests/*.py tb/*.sv \
	tests/cases/*.py tests/cases/*.sv tests/cases/bench/*.hex doc/*.rst) tests/run_bench.sh design.json)
ECO1_RTL := $(TOP_RTL:%=$(ECO1_TREE)/%)

.PHONY: eco1-tree synth-eco1 eco1 gds-eco1 signoff-eco1

# The patched tree: a copy of the sources that the patch touches, with the patch applied, and a
# design description whose paths point into it.
$(ECO1_DIR)/tree.sha: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCH) eco/design.py,tree)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/tree.sha
	@echo "eco1: patched tree"
	@rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE)
	@tar -cf - $(ECO1_SOURCES) | tar -xf - -C $(ECO1_TREE)
	@patch -p1 -s -d $(ECO1_TREE) < $(ECO1_PATCH)
	@python3 eco/design.py $(ECO1_TREE) $@

eco1-tree: $(ECO1_DIR)/design.json

# synthesis of the patched RTL, as the top's, for the reference netlist of the ECO and sign-off
ECO1_SYNTH = $(SYNTHESIS_RUN) $(TOP_SYNTH_EFFORT) -top ekf_engine -out $(ECO1_DIR) -sdc constraints/ekf_engine.sdc \
	-blackbox ekf_tile -macro_lib $(TILE_VIEW_SS) \
	-macro_lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib -macro_lef $(PLATFORM)/lef/fakeram_256x64.lef $(ECO1_RTL)

$(ECO1_DIR)/synth.sha: $(ECO1_DIR)/design.json $(TILE_VIEW_SS) FORCE
	$(call stamp,$(ECO1_RTL) $(TILE_VIEW_SS) constraints/ekf_engine.sdc tools/synth.tcl,$(ECO1_SYNTH))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sha
	@echo "synthesis: ekf_engine, release 1.1"
	@$(ECO1_SYNTH) > $(ECO1_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(ECO1_DIR)/synth_results.txt

synth-eco1: $(ECO1_DIR)/synth.v

# The patch: the data inputs whose logic differs between 1.0's routed netlist and the new
# synthesis, the registers that are new, and the gates to copy for them.
ECO1_LIBS = $(LIBERTY_SS) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEW_SS)
ECO1_DIFF = python3 scripts/eco_diff.py --old $(TOP_DIR)/final.v --new $(ECO1_DIR)/synth.v --top ekf_engine \
	$(ECO1_LIBS:%=--lib %) --hold scan_en=0 --ignore scan_out --prefix eco1 \
	--out $(ECO1_DIR)/patch.json --tcl $(ECO1_DIR)/patch.tcl

$(ECO1_DIR)/diff.sha: $(ECO1_DIR)/synth.v $(TOP_DIR)/final.def FORCE
	$(call stamp,$(ECO1_DIR)/synth.v $(TOP_DIR)/final.v $(ECO1_LIBS) scripts/eco_diff.py,$(ECO1_DIFF))

$(ECO1_DIR)/patch.tcl: $(ECO1_DIR)/diff.sha
	@echo "eco1: netlist difference"
	@$(ECO1_DIFF) > $(ECO1_DIR)/diff.log 2>&1 || { tail -20 $(ECO1_DIR)/diff.log; exit 1; }
	@grep -E '^eco diff: [0-9]+ (compare|gates)' $(ECO1_DIR)/diff.log

# The ECO stage on a copy of 1.0's finished database, with 1.0's tile views. It rewires and adds
# cells, legalizes only the new ones and routes the changed nets, and the top's finish stage then
# fills the gaps again, checks the routing and writes the layout in the same session.
$(ECO1_DIR)/layout.sha: $(ECO1_DIR)/patch.tcl $(TOP_DIR)/final.def FORCE
	$(call stamp,$(ECO1_DIR)/patch.tcl $(TOP_DIR)/13_finish.odb $(TOP_TILE_VIEWS) constraints/ekf_engine.sdc \
		$(TOP_LAYOUT) flow/ekf_engine/eco_functional.tcl flow/ekf_engine/finish.tcl tools/tools.mk,$(ROUTER_RUN) eco_functional finish $(TOP_REPAIR_CORNERS) $(ROUTER_ROUTE_OPTIONS))

$(ECO1_DIR)/final.def: $(ECO1_DIR)/layout.sha
	@echo "eco1: functional ECO on release 1.0's layout"
	@cp $(TOP_DIR)/13_finish.odb $(ECO1_DIR)/12_start.odb
	@cp $(TOP_TILE_VIEWS) $(ECO1_DIR)/
	@ENGINE_BUILD=$(ECO1_DIR) ECO_PATCH=$(ECO1_DIR)/patch.tcl STAGES="eco_functional finish" CORNERS="$(TOP_REPAIR_CORNERS)" \
		ROUTE_OPTIONS="$(ROUTER_ROUTE_OPTIONS)" $(ROUTER_RUN) -log $(ECO1_DIR)/eco.log flow/ekf_engine/run.tcl > /dev/null \
		|| { tail -20 $(ECO1_DIR)/eco.log; exit 1; }
	@grep -E '^(eco: [0-9]|eco round|final: (0|[0-9]+ routing)|scan stitch)' $(ECO1_DIR)/eco.log

eco1: $(ECO1_DIR)/final.def

# GDS, merged as 1.0's with the same cell layouts, from the ECO folder's DEF. KLayout also reads
# the LEFs in the DEF's folder, so the tile's abstract is named there alone.
ECO1_LEFS = $(filter-out $(TOP_DIR)/ekf_tile.lef,$(TOP_LEFS)) $(ECO1_DIR)/ekf_tile.lef

$(ECO1_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(ECO1_DIR)/final.def
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ECO1_LEFS) --reference-dir $(ECO1_DIR)

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def $(ECO1_DIR)/klayout.lyt $(TOP_DIR)/ekf_tile_merge.gds
	@echo "gds: ekf_engine, release 1.1"
	@GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=ekf_engine -rd in_def=$(ECO1_DIR)/final.def \
		-rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(ECO1_DIR)/gds.log

gds-eco1: $(ECO1_DIR)/final.gds
	@grep -q '^final: 0 routing violations, 0 nets' $(ECO1_DIR)/eco.log \
		|| { echo "gds: the ECO layout has violations"; exit 1; }

# Sign-off of release 1.1. The tile's 1.0 run serves the levels check, so the tile is signed off
# first, as for 1.0.
signoff-eco1: signoff-tile gds-eco1 handoff-1.1
	signoff run signoff/ekf_engine_eco1.toml -j $(THREADS)
