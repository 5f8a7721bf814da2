# Tools of the flow and their options

# A run repeats exactly only at the same thread count, and the recorded layouts were made at 8.
THREADS ?= 8

# synthesis: gatesyn with the project's own script
SYNTHESIS ?= gatesyn
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl -threads $(THREADS)

# The top builds at high effort: at medium, the factor unit's multiply-add and divider came out
# 77 ps short by the layout estimate (top-syn-07); at high the estimate meets the clock, in about
# five times the time.
TOP_SYNTH_EFFORT = -effort high

# The 1.0 GHz grade's tile builds at high effort too: at 1,000 ps both efforts gave the same layout
# estimate (-4.6 and -5.9 ps on the lanes' multiplier), and high took 1.7% less cell area.
GRADE_TILE_SYNTH_EFFORT = -effort high

# place and route: laypnr, which takes OpenROAD's commands and Tcl
ROUTER ?= laypnr
ROUTER_RUN = $(ROUTER) -exit -no_splash -threads $(THREADS)

# The router's tree builder spends skew on timing unless it is bounded; the tile's port registers
# must stay within 30 ps of the mean clock arrival.
ROUTER_TREE_OPTIONS = -max_skew 30

# The top's detailed route slows on its last few hundred violations: bound its time (seconds).
ROUTER_ROUTE_OPTIONS = -droute_time_limit 2400

# simulation: Poppy, four states
SIMULATOR ?= poppy
SIMULATOR_RUN = $(SIMULATOR) sim

# equivalence: eqcheck
EQUIVALENCE ?= eqcheck
EQUIVALENCE_RUN = $(EQUIVALENCE)

# laypnr reports the gcell edges over their held-back share after each global route (GRT-9010)
# and says nothing when there are none. After the repair's incremental route (GRT-0752) only its
# own report counts. $(ROUTER_OVERFLOW_CHECK) LOG passes when the last route left no edge over.
ROUTER_OVERFLOW_CHECK = awk '/GRT-0752/ { last = "" } /exceed the adjusted capacity/ { last = $$0 } \
	/Final congestion report/ { seen = 1 } END { if (!seen) { print "global route: no route was reported"; exit 1 } \
	if (last != "") { print "global route: overflow, no detailed route: " last; exit 1 } \
	print "global route: no gcell edge over its share" }'

# $(ROUTER_TRACKS_CHECK) LOG passes when every gcell edge that the last route left over its
# held-back share still has free tracks (GRT-9010 "all have free tracks", and no edge short of
# tracks in the last GRT-9038), and prints how many stay over.
ROUTER_TRACKS_CHECK = awk '/GRT-0752/ { last = ""; short = 0 } /exceed the adjusted capacity/ { last = $$0 } \
	/GRT-9038/ && match($$0, /[0-9]+ edges short of tracks/) { short = substr($$0, RSTART, RLENGTH) + 0 } \
	/Final congestion report/ { seen = 1 } END { if (!seen) { print "global route: no route was reported"; exit 1 } \
	if (short > 0) { print "global route: " short " gcell edges short of tracks, no detailed route"; exit 1 } \
	if (last == "") { print "global route: no gcell edge over its share"; exit 0 } \
	if (last !~ /all have free tracks/) { print "global route: edges short of tracks, no detailed route: " last; exit 1 } \
	sub(/.*GRT-9010\] /, "", last); print "global route: " last }'

# The project's own scripts take the router and the simulator from the environment.
export ROUTER_RUN SIMULATOR_RUN

# versions, as the tools print them
TOOL_VERSIONS = $(SYNTHESIS) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# slow corner libraries, as synthesis reads them
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS = $(foreach vt,LVT RVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Prove a placed netlist equal to the RTL: $(call EQUIVALENCE_CHECK,top,rtl files,netlist,folder).
# eqcheck refuses inputs in its working folder and paths through a link, so it runs in the real
# folder with its inputs one level below. The scan outputs come off both designs and scan_en is held
# at 0, since the chains exist only in the netlist. Taps have no function. The RTL leaves a read
# past the end of an array unknown, so an unknown value of the reference may match either value.
define EQUIVALENCE_CHECK
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTHESIS) ref --top $(1) $(LIBERTY_SS:%=--lib %) --remove-port scan_out -o $(4)/in/reference.v $(2) > $(4)/reference.log 2>&1
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); text = re.sub(r"\n\s*scan_out,", "", text, count=1); text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text); open(sys.argv[2], "w").write(text)' $(3) $(4)/in/netlist.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIBERTY_SS:%='%')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(4)/job.yaml
	@cd $$(realpath $(4)) && $(EQUIVALENCE_RUN) --config job.yaml > equivalence.log 2>&1 \
		|| { tail -5 equivalence.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]*' $(4)/equivalence.log
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Fail early when one of the flow's tools is not installed.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not on PATH"; exit 1; }; \
	done
