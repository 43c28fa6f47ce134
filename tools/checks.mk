# Equivalence, scan shift and four-state checks on the flow's netlists, and
# the unit testbenches. Included before flow/flow.mk sets its variables, so
# every variable of the flow is used only in recipes.

.PHONY: equivalence scan-shift xcheck unit

# Simulation models: the kit's cells as a library, so that the behavioral
# clock gate given as a source takes the place of the kit's, and the kit's
# SRAM models
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_MODELS = tb/models/sg13g2_slgcp_1.v \
    $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELLS = -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v
SIM_TIMEOUT = 900
SIM_CACHE = $(FLOW_DIR)/poppy-cache
SIM = timeout $(SIM_TIMEOUT) poppy sim --timescale 1ns/1ps -DFUNCTIONAL --seed 1 --threads $(THREADS) \
    --build-threads $(THREADS) --cache $(SIM_CACHE)

# The checks read rtl/, its synthesis and the placed netlist
CHECK_RTL = $(RTL_FILES)
CHECK_SYNTH = $(FLOW_DIR)/synth/kpiv.v
CHECK_NETLIST = $(FLOW_DIR)/place.v
CHECK_STAGE = place
CHECK_DIR = $(FLOW_DIR)

# A run passes on exit 0 with its pass line last
define sim_result
	@tail -1 $(1) | grep -qx '$(2)' || (tail -30 $(1); echo "$(3) failed, see $(1)"; exit 1)
	@echo "$(3) passed"
endef

# Equivalence of the placed, scan-stitched netlist with the RTL. The
# checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. In the netlist
# copy scan_out becomes an internal wire, whose drivers nothing reads.
EQCHECK_DIR = $(CHECK_DIR)/eqcheck

equivalence: $(CHECK_STAGE)
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in $(EQCHECK_DIR)/out
	gatesyn ref --top kpiv $(addprefix --lib ,$(realpath $(SLOW_LIBS))) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(CHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	    $(CHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	@grep -qx ' wire \[7:0\] scan_out;' $(EQCHECK_DIR)/in/netlist.v && ! grep -q -e '^ *scan_out[,)]' -e 'output.*scan_out' \
	    $(EQCHECK_DIR)/in/netlist.v || (echo "eqcheck: scan_out is still a port of the netlist copy"; exit 1)
	sed -e "s|@LIBERTY@|$(foreach lib,$(realpath $(SLOW_LIBS)),'$(lib)',)|;s|,]|]|" \
	    -e "s|@STAGES@|$(realpath $(FLOW_DIR)/synth/stages)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck/place.yaml > $(EQCHECK_DIR)/job.yaml
	@cd $$(realpath $(EQCHECK_DIR)) && start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep 'Verdict' eqcheck.out; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, see $(EQCHECK_DIR)/eqcheck.out"; \
	exit $$status

# Scan shift through every chain of the placed netlist at 40 ns, with the
# lengths of the stitching record
SCAN_DIR = $(CHECK_DIR)/scan_shift
SCAN_NETLIST = $(CHECK_NETLIST)
SCAN_RECORD = $(FLOW_DIR)/scan_chains.txt
SCAN_STAGE = $(CHECK_STAGE)

scan-shift: $(SCAN_STAGE)
	@mkdir -p $(SCAN_DIR)
	@test -s $(SCAN_RECORD) || (echo "scan-shift: no stitching record"; exit 1)
	lengths=$$(awk '$$1 == "chain" { printf "+length%d=%d ", $$2, $$4 }' $(SCAN_RECORD)); \
	$(SIM) -nospecify $(CHECK_MODELS) $(CHECK_CELLS) $(SCAN_NETLIST) tests/scan/scan_tb.sv \
	    --top scan_tb $$lengths > $(SCAN_DIR)/sim.log 2>&1 \
	    || (tail -30 $(SCAN_DIR)/sim.log; echo "scan-shift failed, see $(SCAN_DIR)/sim.log"; exit 1)
	@grep '^scan:' $(SCAN_DIR)/sim.log
	$(call sim_result,$(SCAN_DIR)/sim.log,SCAN PASS,scan-shift)

# Control outputs after reset in four states, on the RTL, on the
# synthesized netlist and on the placed netlist, which holds the spare cells
XCHECK_DIR = $(CHECK_DIR)/xcheck

xcheck: synth $(CHECK_STAGE)
	@mkdir -p $(XCHECK_DIR)
	$(SIM) $(CHECK_MODELS) $(CHECK_RTL) tests/xcheck/xcheck_tb.sv --top xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1 \
	    || (tail -30 $(XCHECK_DIR)/rtl.log; echo "xcheck on the RTL failed, see $(XCHECK_DIR)/rtl.log"; exit 1)
	$(call sim_result,$(XCHECK_DIR)/rtl.log,XCHECK PASS,xcheck on the RTL)
	$(SIM) -nospecify $(CHECK_MODELS) $(CHECK_CELLS) $(CHECK_SYNTH) tests/xcheck/xcheck_tb.sv \
	    --top xcheck_tb > $(XCHECK_DIR)/netlist.log 2>&1 \
	    || (tail -30 $(XCHECK_DIR)/netlist.log; echo "xcheck on the netlist failed, see $(XCHECK_DIR)/netlist.log"; exit 1)
	$(call sim_result,$(XCHECK_DIR)/netlist.log,XCHECK PASS,xcheck on the netlist)
	$(SIM) -nospecify $(CHECK_MODELS) $(CHECK_CELLS) $(CHECK_NETLIST) tests/xcheck/xcheck_tb.sv \
	    --top xcheck_tb > $(XCHECK_DIR)/place.log 2>&1 \
	    || (tail -30 $(XCHECK_DIR)/place.log; echo "xcheck on the placed netlist failed, see $(XCHECK_DIR)/place.log"; exit 1)
	$(call sim_result,$(XCHECK_DIR)/place.log,XCHECK PASS,xcheck on the placed netlist)

# Unit testbenches on the RTL alone, with their vectors generated first. A
# fault run passes its own UNIT_DIR and a file list with the faulty copy.
UNIT_DIR = build/unit
UNIT_BENCHES = array backend control resampler product gates_control

UNIT_LIST_array = tests/unit/array_tb.f
UNIT_LIST_backend = tests/unit/backend.f
UNIT_LIST_control = tests/unit/control_tb.f
UNIT_LIST_resampler = tests/unit/resampler.f
UNIT_LIST_product = tests/unit/product_tb.f
UNIT_LIST_gates_control = tests/unit/gates_control_tb.f

UNIT_RUN_array = $(SIM) -f $(UNIT_LIST_array) --top array_tb
UNIT_RUN_backend = $(PYTHON) tests/unit/backend_vectors.py $(UNIT_DIR)/backend_data \
    && $(SIM) -f $(UNIT_LIST_backend) --top backend_tb +data=$(UNIT_DIR)/backend_data
UNIT_RUN_control = $(SIM) -f $(UNIT_LIST_control) --top control_tb
UNIT_RUN_resampler = $(PYTHON) tests/unit/resampler_cases.py --out $(UNIT_DIR)/resampler_cases \
    && $(SIM) -f $(UNIT_LIST_resampler) --top resampler_tb +cases=$(UNIT_DIR)/resampler_cases
UNIT_RUN_product = $(SIM) -f $(UNIT_LIST_product) --top product_tb
UNIT_RUN_gates_control = $(SIM) -f $(UNIT_LIST_gates_control) --top gates_control_tb

UNIT_PASS_array = array_tb: PASSED
UNIT_PASS_backend = PASS: [1-9][0-9]* checks
UNIT_PASS_control = control_tb: [1-9][0-9]* passed, 0 failed
UNIT_PASS_resampler = resampler_tb: [1-9][0-9]* passed, 0 failed
UNIT_PASS_product = product_tb: PASSED
UNIT_PASS_gates_control = gates_control_tb: [1-9][0-9]* passed, 0 failed

# As sim_result, but every bench runs and prints one line
define unit_bench
{ $(UNIT_RUN_$(1)); } > $(UNIT_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && tail -n 1 $(UNIT_DIR)/$(1).log | grep -qx '$(UNIT_PASS_$(1))'; then \
    echo "unit $(1): PASS"; \
else \
    if [ $$status -eq 124 ]; then echo "unit: timed out after $(SIM_TIMEOUT) s"; \
    else echo "unit: exit status $$status"; fi >> $(UNIT_DIR)/$(1).log; \
    echo "unit $(1): FAIL (see $(UNIT_DIR)/$(1).log)"; failed=1; \
fi;
endef

# Every bench takes seconds, so a bench still running after two minutes hangs
unit: SIM_TIMEOUT = 120
unit: SIM_CACHE = $(UNIT_DIR)/cache
unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; $(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(bench))) exit $$failed

