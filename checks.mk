# Own checks, continuous integration and sign-off runs, included by the Makefile

SIGNOFF ?= signoff

.PHONY: ci model-test function-checks early-checks checks check-xprop check-xbar check-slvt check-scan \
  check-scan-fec_port check-scan-crozon_fec check-fails

# the test command of the README
# The stages run side by side, so that the two mutant checks fit in CI's
# time; each stage still fails the target.
CI_STAGES := function-checks ci-flow early-checks check-floorplan-fails check-unclocked-fails check-fails check-xprop check-xbar
ci: model-test
	$(MAKE) -j 4 THREADS=4 $(CI_STAGES)
	@echo "ci: all stages passed"

model-test:
	python3 -m pytest -q model

# Both levels' lock, design, bench, coverage and mutants, side by side
FUNCTION_CHECKS := $(addprefix function-check-,fec_port crozon_fec)
.PHONY: function-checks $(FUNCTION_CHECKS)
function-checks: $(FUNCTION_CHECKS)
$(FUNCTION_CHECKS): function-check-%:
	@mkdir -p build/ci
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/$* > build/ci/$*.log 2>&1; \
	  status=$$?; cat build/ci/$*.log; exit $$status

# The partition on its stitched global placement, the top on its netlist
early-checks: build/fec_port/8_scan_stitch.odb build/crozon_fec/synth.v
	$(SIGNOFF) run signoff/fec_port.toml --early build/fec_port/8_scan_stitch.def --out build/ci/fec_port_early
	$(SIGNOFF) run signoff/crozon_fec.toml --early build/crozon_fec/synth.v --out build/ci/crozon_fec_early

checks: check-xprop check-xbar check-slvt check-scan check-floorplan-routed

# the floorplan check on each level's routed layout, which holds the
# partition's routed utilization from both sides
.PHONY: check-floorplan-routed
check-floorplan-routed: build/fec_port/floorplan_routed.txt build/crozon_fec/floorplan_routed.txt
build/%/floorplan_routed.txt: build/%/14_finish.odb scripts/check_floorplan.tcl
	@LEVEL=$* LAYOUT=$< $(ROUTER_RUN) -log build/$*/floorplan_routed.log scripts/check_floorplan.tcl > $@.part \
	  || { grep FAIL $@.part; false; }
	@grep utilization $@.part; mv $@.part $@; tail -1 $@

check-xprop:
	SIM_RUN="$(SIM_RUN)" scripts/xprop_check.sh

check-xbar:
	SIM_RUN="$(SIM_RUN)" scripts/xbar_latency_check.sh

check-slvt: build/fec_port/final.def build/crozon_fec/final.def
	tclsh scripts/slvt_share.tcl $^

check-scan: check-scan-fec_port check-scan-crozon_fec

check-scan-fec_port: build/fec_port/final.v
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top fec_port \
	  --netlist build/fec_port/final_logic.v --report fec_port=build/fec_port/scan_chains.txt \
	  --out build/checks/scan_fec_port

check-scan-crozon_fec: build/crozon_fec/final.v build/fec_port/final.v
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top crozon_fec \
	  --netlist build/crozon_fec/final_logic.v --netlist build/fec_port/final_logic.v \
	  --report crozon_fec=build/crozon_fec/scan_chains.txt --report fec_port=build/fec_port/scan_chains.txt \
	  --out build/checks/scan_crozon_fec

# Each check must fail on its faulty case, and for the expected reason.
check-fails:
	@mkdir -p build/checks
	@SIM_RUN="$(SIM_RUN)" scripts/xprop_check.sh --patch tests/cases/xprop_no_reset.patch \
	  --out build/checks/xprop_fails > build/checks/xprop_fails.txt && { echo "reset check passed a register without reset"; exit 1; }; \
	grep -q "cfg_out_valid: X or Z" build/checks/xprop_fails.txt || { cat build/checks/xprop_fails.txt; exit 1; }
	@echo "reset check failed on tests/cases/xprop_no_reset.patch as it should"
	@SIM_RUN="$(SIM_RUN)" scripts/xbar_latency_check.sh --patch tests/cases/xbar_late_lane.patch \
	  --out build/checks/xbar_fails > build/checks/xbar_fails.txt && { echo "crossbar check passed a late lane"; exit 1; }; \
	grep -q "assertion failed at u_lane_xbar_tx.g_output\[5\]" build/checks/xbar_fails.txt || { cat build/checks/xbar_fails.txt; exit 1; }
	@echo "crossbar latency check failed on tests/cases/xbar_late_lane.patch as it should"
	@tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.def > build/checks/slvt_fails.txt && { echo "SLVT check passed 37.5% SLVT"; exit 1; }; \
	grep -q "SLVT 37.5% is over" build/checks/slvt_fails.txt || { cat build/checks/slvt_fails.txt; exit 1; }
	@echo "SLVT check failed on tests/cases/slvt_heavy.def as it should"
	@SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top scan_small --netlist tests/cases/scan_small.v \
	  --report scan_small=tests/cases/scan_small_chains.txt --out build/checks/scan_small > build/checks/scan_small.txt \
	  || { cat build/checks/scan_small.txt; exit 1; }
	@echo "scan check passed tests/cases/scan_small.v"
	@SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top scan_small --netlist tests/cases/scan_gated.v \
	  --report scan_small=tests/cases/scan_small_chains.txt --out build/checks/scan_gated > build/checks/scan_gated.txt \
	  || { cat build/checks/scan_gated.txt; exit 1; }
	@echo "scan check passed tests/cases/scan_gated.v"
	@for case in broken:"chain 1 stops after 2 flops" se_tied:"chain 0: latency 3, parity 1, 78 bits out, [1-9]" \
	    gate_shut:"clock gates with SE off scan_en: 1 of 2" se_inverted:"clock gates with SE off scan_en: 1 of 2"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top scan_small --netlist tests/cases/scan_$$name.v \
	    --report scan_small=tests/cases/scan_small_chains.txt --out build/checks/scan_$$name > build/checks/scan_$$name.txt \
	    && { echo "scan check passed tests/cases/scan_$$name.v"; exit 1; }; \
	  grep -q "$$reason" build/checks/scan_$$name.txt || { cat build/checks/scan_$$name.txt; exit 1; }; \
	  echo "scan check failed on tests/cases/scan_$$name.v as it should"; \
	done

# supply feed points and static IR drop
.PHONY: power-sources ir-check ir-check-fails

build/crozon_fec/bumps.csv: build/crozon_fec/5_grid.odb flow/crozon_fec/bumps.tcl
	LEVEL=crozon_fec $(ROUTER_RUN) -log build/crozon_fec/bumps.log flow/crozon_fec/bumps.tcl > /dev/null

power-sources: build/crozon_fec/bumps.csv
	python3 scripts/power_sources.py $< signoff/crozon_fec.toml

# The partition runs first: the top reads build/fec_port/ir/power.MODE.txt.
ir-check: build/crozon_fec/bumps.csv
	@status=0; for run in fec_port:func fec_port:shift crozon_fec:func crozon_fec:shift; do \
	  level=$${run%:*}; mode=$${run#*:}; \
	  LEVEL=$$level MODE=$$mode $(ROUTER_RUN) -log build/$$level/ir_$$mode.log scripts/ir_check.tcl > build/$$level/ir_$$mode.txt || status=1; \
	  grep -E "^(PASS|FAIL)" build/$$level/ir_$$mode.txt || status=1; \
	done; exit $$status

ir-check-fails: build/crozon_fec/bumps.csv
	@mkdir -p build/flowdev
	@LEVEL=crozon_fec MODE=func FEED_FILE=tests/cases/ir_corner_feed/bumps.csv IR_DIR=build/flowdev/ir_corner_feed \
	  $(ROUTER_RUN) -log build/flowdev/ir_corner_feed.log scripts/ir_check.tcl > build/flowdev/ir_corner_feed.txt; \
	if grep -q "^FAIL workload V.*fed at 4 bump points" build/flowdev/ir_corner_feed.txt; then \
	  echo "IR check failed on a top fed at one corner as it should"; \
	else \
	  echo "IR check passed a top fed at one corner"; false; \
	fi

# The macro's function-mode power split into logic, clock tree and memories,
# with the memories as the sign-off counts them and at the specification's
# figures, from both levels' sign-off runs, and the shift power of the own IR
# check. Run after make signoff.
.PHONY: power-split
power-split:
	@mkdir -p build/checks
	python3 scripts/power_split.py build/signoff/fec_port_full/power/instances.tsv \
	  build/signoff/crozon_fec_full/power/instances.tsv build/fec_port/ir_shift.txt build/crozon_fec/ir_shift.txt \
	  | tee build/checks/power_split.txt

# flat timing of the macro, with the partition's routed netlist and SPEF in
# every copy, each mode and corner in a session of its own
.PHONY: check-flat-timing check-flat-timing-fails
FLAT_INPUTS := build/crozon_fec/final.v build/crozon_fec/final.spef build/fec_port/final.v build/fec_port/final.spef

# The finish stage writes the SPEF after the final netlist.
build/fec_port/final.spef build/crozon_fec/final.spef: build/%/final.spef: build/%/final.v ;

check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p build/checks
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  report=build/checks/flat_timing_$${mode}_$${corner}.txt; \
	  MODE=$$mode CORNER=$$corner $(ROUTER_RUN) scripts/flat_timing.tcl > $$report || status=1; \
	  grep -E "^(PASS|FAIL)" $$report || status=1; \
	done; done; exit $$status

# Clock arrival at every register of the macro, flat, by owner, and where
# the hold buffers' chains end, with the skew on their worst hold paths:
# a report, each mode and corner in a session of its own.
.PHONY: clock-arrivals
clock-arrivals: $(FLAT_INPUTS)
	@mkdir -p build/checks
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  name=build/checks/clock_arrivals_$${mode}_$${corner}; \
	  MODE=$$mode CORNER=$$corner ARRIVALS_TSV=$$name.tsv CHAINS_TSV=$${name}_chains.tsv \
	    $(ROUTER_RUN) scripts/clock_arrivals.tcl > $$name.txt || status=1; \
	  grep -E "^(tabled|FAIL)" $$name.txt || status=1; \
	done; done; exit $$status

# The flat check must fail on a clock it can't meet and on a copy without
# parasitics, each for its own reason.
check-flat-timing-fails: $(FLAT_INPUTS)
	@mkdir -p build/checks
	@MODE=func CORNER=slow SDC=tests/cases/flat_fast_clock.sdc $(ROUTER_RUN) scripts/flat_timing.tcl \
	  > build/checks/flat_timing_fast_clock.txt && { echo "flat timing passed a clock it can't meet"; exit 1; }; \
	grep "^FAIL func slow: setup WNS -" build/checks/flat_timing_fast_clock.txt \
	  || { grep -E "^(PASS|FAIL)" build/checks/flat_timing_fast_clock.txt; exit 1; }
	@echo "flat timing check failed on tests/cases/flat_fast_clock.sdc as it should"
	@spef=build/fec_port/final.spef; \
	MODE=func CORNER=slow PORT_SPEF="$$spef $$spef tests/cases/flat_port_clock_only.spef $$spef" \
	  $(ROUTER_RUN) scripts/flat_timing.tcl > build/checks/flat_timing_clock_only.txt \
	  && { echo "flat timing passed a copy without parasitics"; exit 1; }; \
	grep "^FAIL func slow: [0-9]* nets of u_port2 have no parasitics" build/checks/flat_timing_clock_only.txt \
	  || { grep -E "^(PASS|FAIL)" build/checks/flat_timing_clock_only.txt; exit 1; }
	@echo "flat timing check failed on u_port2 with tests/cases/flat_port_clock_only.spef as it should"

# Every level from the RTL to GDS, the sign-off command on each, and the
# project's own checks on the results. Every part runs, partition first
# (the top's levels check reads its run), and the target fails at the end if
# any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	for target in fec_port-signoff crozon_fec-signoff check-scan check-slvt ir-check check-xprop check-xbar \
	  check-flat-timing check-floorplan-routed; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "signoff: $$target failed"; }; \
	done; exit $$status

# Enable duty of the register groups in the workload run (doc/plan.rst,
# Power): power-duty prices the candidate groups from release 1.2's sign-off
# power reports (make signoff at c95c5ea), power-gates measures the gates
# that the synthesized netlists hold.
.PHONY: power-duty power-gates
power-duty:
	@mkdir -p build/checks
	python3 scripts/enable_duty.py | tee build/checks/enable_duty.txt
power-gates: build/fec_port/synth.v build/crozon_fec/synth.v
	@mkdir -p build/checks
	python3 scripts/enable_duty.py --gates | tee build/checks/enable_duty_gates.txt
