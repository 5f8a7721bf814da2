# Sign-off of both levels

# The project's own checks, beside the sign-off command's. Each prints one line an item and a last
# PASS or FAIL line, and fails on a missing input.
TILE_SIGNOFF := build/signoff/ekf_tile
TOP_SIGNOFF := build/signoff/ekf_engine
SIGNOFF_CHECKS := slvt-tile slvt-top scan-tile scan-top bank-bound xprop flat-timing floorplan \
	handoff-sdc timing-model

# check-floorplan, the floorplan and scan targets of both placed levels, comes with the top's rules.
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

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff checks: FAIL:$$failed"; exit 1; fi; \
	echo "signoff checks: PASS"

# SLVT share of each level's final netlist
check-slvt-tile:
	tclsh scripts/slvt_share.tcl ekf_tile $(TILE_SIGNOFF)/layout/final.v

check-slvt-top:
	tclsh scripts/slvt_share.tcl ekf_engine $(TOP_SIGNOFF)/layout/final.v

# a shift through every chain of each level
check-scan-tile:
	THREADS=$(THREADS) scripts/scan_shift.sh ekf_tile $(TILE_DIR)/place.log $(TILE_SIGNOFF)/layout/final.v

check-scan-top:
	THREADS=$(THREADS) scripts/scan_shift.sh ekf_engine $(TOP_DIR)/place.log,$(TILE_DIR)/place.log \
		$(TOP_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v rtl/models/fakeram_256x64.sv

# the four-cycle bank-to-operand bound on the routed netlists
check-bank-bound:
	BOUND_NETLISTS="$(TOP_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v" $(ROUTER_RUN) scripts/bank_bound.tcl

# no control output unknown after reset, in four states
check-xprop:
	SIMULATOR_RUN="$(SIMULATOR_RUN)" scripts/xprop_sim.sh

# flat timing across both levels at SS and FF in both modes, and the clock skew across them
check-flat-timing:
	ROUTER_RUN="$(ROUTER_RUN)" scripts/flat_timing.sh $(TOP_SIGNOFF) $(TILE_SIGNOFF)

# each hand-off constraint file in the timer alone, against the project's constraints
check-handoff-sdc: handoff-sdc-check
