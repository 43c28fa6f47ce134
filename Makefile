# Kakariki-PIV: model, simulation, flow and sign-off

.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/reports.mk
include scripts/handoff.mk

PYTHON ?= python3
BENCH_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := tb/models/sg13g2_slgcp_1.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_DIR := build/sim
SIGNOFF_CI := build/signoff-ci

.PHONY: help cases check-model lint sim sim-lanes18 ci-function ci-function-160 ci-early ci-early-160 check-grade grade ci ci-lane

help:
	@echo "make check-model   model tests and a check of tests/cases against a fresh generation"
	@echo "make cases         regenerate tests/cases"
	@echo "make lint          lint the RTL"
	@echo "make sim           run every bench run in Verilator (TEST=workload for one)"
	@echo "make sim-lanes18   the bench runs that apply to the 18-lane build"
	@echo "make synth | floorplan | grid | place | cts | route | final | gds   flow stages"
	@echo "make picture | spares-picture | readme-picture   pictures of the placed and routed block"
	@echo "make equivalence | scan-shift | xcheck | check-floorplan   own checks on the flow's results"
	@echo "make path-report | clock-skew | capture-report   stall, broadcast, skew and capture reports on sign-off's parasitics"
	@echo "make unit          the unit testbenches (unit-faults: each with its planted faults)"
	@echo "make views         hand-off views of the final block; make commit-views copies them to views/"
	@echo "make abstract-trial   the abstract at a stand-in top level"
	@echo "make handoff-check    the hand-off SDCs with the netlist alone, against the block's own constraints"
	@echo "make model-trial      the timing models at a stand-in top level, against the netlist, and their clock band checks"
	@echo "make signoff       every stage to GDS, the whole sign-off at both grades and the own scripts (release: with the release bars)"
	@echo "make drc-full      the kit's DRC deck with its extra rules on the final block"
	@echo "make ci            what CI runs, step by step (.ci/run calls it on a clean checkout)"

# Reference model and cases
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-model:
	$(PYTHON) model/test_model.py
	@for case in tests/cases/*/; do $(PYTHON) model/kpiv_model.py --case $$case || exit 1; done
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/make_cases.py --out build/cases > build/cases/summary.txt
	diff -r tests/cases build/cases --exclude=summary.txt
	@echo "model: cases match a fresh generation"

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module kpiv $(SIM_MODELS) -DFUNCTIONAL $(DESIGN_FILES)

# Testbench in Verilator, one build, every run of design.json
$(SIM_DIR)/Vkpiv_tb: $(DESIGN_FILES) $(BENCH_FILES) $(SIM_MODELS) design.json
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -Wno-fatal -j 4 -DFUNCTIONAL --top-module kpiv_tb \
	    --Mdir $(SIM_DIR)/obj -o ../Vkpiv_tb $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	    || (tail -20 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vkpiv_tb
	@status=0; for run in $(if $(TEST),+test=$(TEST),$(BENCH_TESTS)); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    $(SIM_DIR)/Vkpiv_tb $$args +period_ns=7.27 > $(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log 2>&1; \
	    result=$$(grep -v '^- ' $(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log | tail -1); \
	    echo "sim $$run: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# CI: the bench and the design description under sign-off at both grades,
# the unit benches, the flow through placement at 6.25 ns and the checks on
# its results. Every step runs, and each prints one line.
ci-function:
	signoff run signoff/kpiv.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_CI)/function

ci-function-160:
	signoff run signoff/kpiv_160.toml --only lock,design,bench -j 4 --out $(SIGNOFF_CI)/function_160

ci-early: $(FLOW_DIR)/place.def
	signoff run signoff/kpiv.toml --early $(FLOW_DIR)/place.def --out $(SIGNOFF_CI)/early

ci-early-160: $(FLOW_DIR)/place.def
	signoff run signoff/kpiv_160.toml --early $(FLOW_DIR)/place.def --out $(SIGNOFF_CI)/early_160

# The 160 MHz grade's SDCs and design description against a fresh generation
check-grade:
	python3 scripts/grade.py --grade 160 --check

grade:
	python3 scripts/grade.py --grade 160

# Two lanes side by side, on 8 and 4 threads. The function checks at
# 137.5 MHz take about 12 minutes alone, and the other lane fits beside
# them. Only the second lane touches the flow's stages.
CI_FUNCTION_LANE := model=check-model grade=check-grade function=ci-function
CI_FLOW_LANE := function_160=ci-function-160 unit=unit place=place equivalence=equivalence \
    early=ci-early early_160=ci-early-160 floorplan=check-floorplan scan=scan-shift xcheck=xcheck

# Each step's lines are printed in one write, so the lanes' reports don't mix
ci-lane:
	@failed_steps=; \
	for step in $(STEPS); do \
	    name=$${step%%=*}; log=build/ci-$$name.log; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $${step#*=} > $$log 2>&1; then \
	        report="$$(tail -3 $$log)"; verdict="passed"; \
	    else \
	        report="$$(tail -40 $$log)"; verdict="FAILED"; failed_steps="$$failed_steps $$name"; \
	    fi; \
	    printf '=== %s (make %s)\n%s\n--- %s %s in %s s, see %s\n' "$$name" "$${step#*=}" "$$report" \
	        "$$name" "$$verdict" "$$(( $$(date +%s) - start ))" "$$log"; \
	done; \
	echo "$$failed_steps" > build/ci-lane-$(LANE).failed

ci:
	@mkdir -p build
	@rm -f build/ci-lane-function.failed build/ci-lane-flow.failed
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane LANE=function STEPS="$(CI_FUNCTION_LANE)" & \
	$(MAKE) --no-print-directory ci-lane LANE=flow STEPS="$(CI_FLOW_LANE)" & \
	wait; \
	steps=$$(echo $(CI_FUNCTION_LANE) $(CI_FLOW_LANE) | wc -w); \
	if [ ! -f build/ci-lane-function.failed ] || [ ! -f build/ci-lane-flow.failed ]; then \
	    echo "ci: a lane ended without its result"; exit 1; \
	fi; \
	failed_steps=$$(cat build/ci-lane-function.failed build/ci-lane-flow.failed | xargs); \
	failed=$$(echo $$failed_steps | wc -w); \
	echo "ci: failed steps: $${failed_steps:-none}"; \
	echo "ci: $$((steps - failed)) passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# The 18-lane build: the same RTL with LANES set to 18 in a copy of the top
# level. Its workload run exceeds the 870 cycles per vector, as five sweeps
# need 1,280 cycles, and the regs run needs the resampler to fall behind the
# array, which the slower 18-lane array never lets happen (seen: STALL_RESAMPLER
# stays at 0), so those two are left out.
SIM18_DIR := build/sim18

$(SIM18_DIR)/Vkpiv_tb: $(DESIGN_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(SIM18_DIR)
	sed -e 's/parameter int LANES = 27/parameter int LANES = 18/' rtl/kpiv.sv > $(SIM18_DIR)/kpiv.sv
	@grep -q 'parameter int LANES = 18' $(SIM18_DIR)/kpiv.sv || (echo "sim18: LANES not found in rtl/kpiv.sv"; exit 1)
	verilator --binary --timing --assert -Wno-fatal -j 4 -DFUNCTIONAL --top-module kpiv_tb \
	    --Mdir $(SIM18_DIR)/obj -o ../Vkpiv_tb $(SIM_MODELS) $(filter-out rtl/kpiv.sv,$(DESIGN_FILES)) \
	    $(SIM18_DIR)/kpiv.sv $(BENCH_FILES) > $(SIM18_DIR)/build.log 2>&1 || (tail -20 $(SIM18_DIR)/build.log; exit 1)

sim-lanes18: $(SIM18_DIR)/Vkpiv_tb
	@status=0; for test in passes stalls resets edges dma flat flat_sequence; do \
	    $(SIM18_DIR)/Vkpiv_tb +test=$$test +pass_cycles=70000 +period_ns=7.27 > $(SIM18_DIR)/$$test.log 2>&1; \
	    result=$$(grep -v '^- ' $(SIM18_DIR)/$$test.log | tail -1); \
	    echo "sim 18 lanes +test=$$test: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Power and activity tables, after the design and bench lists they use
include scripts/power.mk
