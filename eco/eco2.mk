# Release 2.1: bit 8 of the status word, a metal-only ECO of release 2.0's routed top

ECO2_DIR := build/ekf_engine_eco2
ECO2_PATCH := eco/status-failed.patch
ECO2_START_SUM := eco/status-failed.sha256
ECO2_TREE := $(ECO2_DIR)/tree
ECO2_RTL := $(TOP_RTL:%=$(ECO2_TREE)/%)

.PHONY: eco2-tree synth-eco2 eco2 gds-eco2 signoff-eco2

# The patched tree: the grade's sources and patches, then the change of 2.1.
$(ECO2_DIR)/tree.sha: FORCE
	$(call stamp,$(GRADE_SOURCES) $(ECO1_PATCH) $(GRADE_PATCHES) $(ECO2_PATCH) grade/design.py,tree $(GRADE_PERIOD_NS))

$(ECO2_DIR)/design.json: $(ECO2_DIR)/tree.sha
	@echo "eco2: patched tree"
	@rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)
	@tar -cf - $(GRADE_SOURCES) | tar -xf - -C $(ECO2_TREE)
	@for patch in $(ECO1_PATCH) $(GRADE_PATCHES) $(ECO2_PATCH); do \
		patch -p1 -s -d $(ECO2_TREE) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@python3 grade/design.py $(ECO2_TREE) design.json $@ $(GRADE_PERIOD_NS) $(GRADE_TOP_SDC)

eco2-tree: $(ECO2_DIR)/design.json

# synthesis of the patched RTL as the grade's top, the reference of the ECO and of sign-off
ECO2_SYNTH = $(SYNTHESIS_RUN) $(TOP_SYNTH_EFFORT) -top ekf_engine -out $(ECO2_DIR) -sdc $(GRADE_TOP_SDC) \
	-blackbox ekf_tile -macro_lib $(GRADE_TOP_DIR)/ekf_tile_ss.lib \
	-macro_lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib -macro_lef $(PLATFORM)/lef/fakeram_256x64.lef $(ECO2_RTL)

$(ECO2_DIR)/synth.sha: $(ECO2_DIR)/design.json $(GRADE_TOP_DIR)/ekf_tile_ss.lib FORCE
	$(call stamp,$(ECO2_RTL) $(GRADE_TOP_DIR)/ekf_tile_ss.lib $(GRADE_TOP_SDC) tools/synth.tcl,$(ECO2_SYNTH))

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.sha
	@echo "synthesis: ekf_engine, release 2.1"
	@$(ECO2_SYNTH) > $(ECO2_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(ECO2_DIR)/synth_results.txt

synth-eco2: $(ECO2_DIR)/synth.v

# The start: the top's DEF that release 2.0 was signed off on (signoff-top-2.0-01). Its SHA-256 is
# committed beside the patch, and the ECO stops on a start with any other sum, since 2.1's masks
# must fit the base layers that 2.0's wafers carry.
ECO2_TILE_VIEWS = $(ECO2_DIR)/ekf_tile.lef $(ECO2_DIR)/ekf_tile_ss.lib $(ECO2_DIR)/ekf_tile_ff.lib

$(ECO2_DIR)/start.def: $(GRADE_TOP_DIR)/final.def $(ECO2_START_SUM)
	@mkdir -p $(@D)
	@read -r sum rest < $(ECO2_START_SUM); got=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$got" != "$$sum" ]; then \
		echo "eco2: $< has SHA-256 $$got, not $$sum, the start that release 2.0 was signed off on"; exit 1; fi
	@cp $< $@
	@echo "eco2: the start $< matches $(ECO2_START_SUM)"

$(ECO2_TILE_VIEWS): $(ECO2_DIR)/%: $(GRADE_TOP_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The ECO stage: the start's netlist against the new synthesis, the change mapped onto spare cells
# by the written rules, the new connections, the changed nets routed on M1 to M5 with every other
# wire held, the wiring spliced into the start, and the whole layout checked and timed.
ECO2_RULES := eco/status-failed.rules.json
ECO2_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(ECO2_DIR)/ekf_tile_ss.lib
ECO2_SCRIPTS = scripts/eco_diff.py scripts/eco_spares.py scripts/eco_verify.py scripts/eco_splice.py
ECO2_LAYOUT = flow/ekf_engine/settings.tcl $(GRADE_TOP_SETTINGS) flow/ekf_engine/settings_eco2.tcl flow/grade.tcl \
	$(GRADE_TOP_CLOCKS) flow/common.tcl flow/ekf_engine/setup.tcl flow/ekf_engine/eco_metal_setup.tcl flow/ekf_engine/eco_metal_start.tcl \
	flow/ekf_engine/eco_metal.tcl flow/ekf_engine/eco_metal_route.tcl flow/ekf_engine/eco_metal_finish.tcl
ECO2_SESSION = ENGINE_BUILD=$(ECO2_DIR) GRADE_SETTINGS=flow/ekf_engine/settings_eco2.tcl $(ROUTER_RUN)
ECO2_VERIFY = python3 scripts/eco_verify.py --synth $(ECO2_DIR)/synth.v --top ekf_engine $(ECO2_LIBS:%=--lib %) \
	--hold scan_en=0 --ignore scan_out --unused 'spare_*'

$(ECO2_DIR)/layout.sha: $(ECO2_DIR)/start.def $(ECO2_DIR)/synth.v $(ECO2_TILE_VIEWS) FORCE
	$(call stamp,$(ECO2_DIR)/start.def $(ECO2_DIR)/synth.v $(ECO2_TILE_VIEWS) $(ECO2_RULES) $(ECO2_SCRIPTS) \
		$(GRADE_TOP_DIR)/place.log $(GRADE_TOP_SDC) $(ECO2_LAYOUT) tools/tools.mk,$(ROUTER_RUN) eco2)

$(ECO2_DIR)/final.def: $(ECO2_DIR)/layout.sha
	@echo "eco2: metal-only ECO on release 2.0's layout"
	@$(ECO2_SESSION) -log $(ECO2_DIR)/start.log flow/ekf_engine/eco_metal_start.tcl > /dev/null \
		|| { tail -20 $(ECO2_DIR)/start.log; exit 1; }
	@$(ECO2_VERIFY) --layout $(ECO2_DIR)/start.v --expect reg:u_covport.cov_rsp_data_q[8] \
		--expect reg:u_covport.failed_q > $(ECO2_DIR)/verify_start.log || { tail -20 $(ECO2_DIR)/verify_start.log; exit 1; }
	@grep -E 'difference at|PASS' $(ECO2_DIR)/verify_start.log
	@python3 scripts/eco_spares.py --rules $(ECO2_RULES) --netlist $(ECO2_DIR)/start.v --def $(ECO2_DIR)/start.def \
		$(ECO2_LIBS:%=--lib %) --scan-log $(GRADE_TOP_DIR)/place.log --prefix eco2 \
		--json $(ECO2_DIR)/plan.json --tcl $(ECO2_DIR)/plan.tcl > $(ECO2_DIR)/plan.log || { tail -20 $(ECO2_DIR)/plan.log; exit 1; }
	@grep -E 'serves as|joins chain|spares,' $(ECO2_DIR)/plan.log
	@$(ECO2_SESSION) -log $(ECO2_DIR)/edit.log flow/ekf_engine/eco_metal.tcl > /dev/null || { tail -20 $(ECO2_DIR)/edit.log; exit 1; }
	@python3 scripts/eco_splice.py check-edit --start $(ECO2_DIR)/start.def --edited $(ECO2_DIR)/eco_edit.def \
		--plan $(ECO2_DIR)/plan.json
	@$(ECO2_VERIFY) --layout $(ECO2_DIR)/eco_edit.v \
		--same $$(python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); print(plan["register_spare"] + "=" + plan["register"])' $(ECO2_DIR)/plan.json) \
		> $(ECO2_DIR)/verify_edit.log || { tail -20 $(ECO2_DIR)/verify_edit.log; exit 1; }
	@grep -E 'difference at|PASS' $(ECO2_DIR)/verify_edit.log
	@$(ECO2_SESSION) -log $(ECO2_DIR)/route.log flow/ekf_engine/eco_metal_route.tcl > /dev/null || { tail -20 $(ECO2_DIR)/route.log; exit 1; }
	@grep -E '^eco route: [0-9]' $(ECO2_DIR)/route.log
	@python3 scripts/eco_splice.py splice --start $(ECO2_DIR)/start.def --edited $(ECO2_DIR)/eco_edit.def \
		--routed $(ECO2_DIR)/eco_routed.def --plan $(ECO2_DIR)/plan.json --out $(ECO2_DIR)/final.def.new \
		> $(ECO2_DIR)/splice.log || { tail -20 $(ECO2_DIR)/splice.log; exit 1; }
	@grep -E '^eco splice: ([MV][0-9]|.*written)' $(ECO2_DIR)/splice.log
	@mv $(ECO2_DIR)/final.def.new $@
	@CORNERS="$(TOP_REPAIR_CORNERS)" $(ECO2_SESSION) -log $(ECO2_DIR)/finish.log flow/ekf_engine/eco_metal_finish.tcl > /dev/null \
		|| { tail -20 $(ECO2_DIR)/finish.log; rm -f $@; exit 1; }
	@grep -E '^final: ([0-9]|ss|ff)' $(ECO2_DIR)/finish.log

eco2: $(ECO2_DIR)/final.def

# GDS, merged as 2.0's with the grade tile's layout, from the ECO folder's DEF
ECO2_LEFS = $(GRADE_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(ECO2_DIR)/ekf_tile.lef

$(ECO2_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(ECO2_DIR)/ekf_tile.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ECO2_LEFS) --reference-dir $(ECO2_DIR)

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def $(ECO2_DIR)/klayout.lyt $(GRADE_TOP_DIR)/ekf_tile_merge.gds
	@echo "gds: ekf_engine, release 2.1"
	@GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=ekf_engine -rd in_def=$(ECO2_DIR)/final.def \
		-rd in_files="$(GRADE_TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO2_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(ECO2_DIR)/gds.log

gds-eco2: $(ECO2_DIR)/final.gds
	@grep -q '^final: 0 routing violations, 0 nets' $(ECO2_DIR)/finish.log \
		|| { echo "gds: the ECO's layout has violations"; exit 1; }

# Sign-off of release 2.1. The levels check reads the grade tile's own run, which goes first.
signoff-eco2: signoff-tile-2.0 gds-eco2 handoff-engine-2.1
	signoff run signoff/ekf_engine_eco2.toml -j $(THREADS)

# Pictures of the routed top with the spares in use and the changed nets marked, the whole die and
# the change alone
doc/images/2.1/ekf_engine.png doc/images/2.1/ekf_engine_change.png &: $(ECO2_DIR)/final.def flow/ekf_engine/eco_image.tcl
	@echo "image: ekf_engine, release 2.1"
	@mkdir -p doc/images/2.1
	@ENGINE_BUILD=$(ECO2_DIR) GRADE_SETTINGS=$(ECO2_SETTINGS) ENGINE_IMAGE=$(ECO2_DIR)/layout.png \
		CHANGE_IMAGE=$(ECO2_DIR)/change.png QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) \
		flow/ekf_engine/eco_image.tcl > $(ECO2_DIR)/image.log 2>&1 || { tail -20 $(ECO2_DIR)/image.log; exit 1; }
	@test -s $(ECO2_DIR)/layout.png -a -s $(ECO2_DIR)/change.png || { echo "image: no picture was written"; exit 1; }
	@grep '^image: ' $(ECO2_DIR)/image.log
	@convert $(ECO2_DIR)/layout.png -colors 32 PNG8:doc/images/2.1/ekf_engine.png
	@convert $(ECO2_DIR)/change.png -colors 32 PNG8:doc/images/2.1/ekf_engine_change.png

.PHONY: image-2.1
image-2.1: doc/images/2.1/ekf_engine.png doc/images/2.1/ekf_engine_change.png

# Release 2.0's bench, unchanged, on the ECO's netlist: the design description of 2.1 with 2.0's
# testbench and cases. The status run of 2.0 reads bit 8 as zero after a failing batch, so it is
# expected to fail there and only there; the sign-off command's verdict is then FAIL, and the
# target prints the runs as it gives them.
ECO2_BENCH_2.0 := $(ECO2_DIR)/design_bench_2.0.json

$(ECO2_BENCH_2.0): $(ECO2_DIR)/design.json $(GRADE_TOP_DIR)/design.json
	@python3 -c 'import json, sys; eco = json.load(open(sys.argv[1])); old = json.load(open(sys.argv[2])); \
		eco["bench"] = old["bench"]; json.dump(eco, open(sys.argv[3], "w"), indent=2)' $^ $@

.PHONY: bench-2.0-on-2.1
bench-2.0-on-2.1: $(ECO2_BENCH_2.0)
	@mkdir -p build/checks/2.1
	-signoff run signoff/ekf_engine_eco2_bench_2.0.toml --only bench,gatesim -j $(THREADS) -v \
		--out build/checks/2.1/bench_2.0 | tee build/checks/2.1/bench_2.0.txt
