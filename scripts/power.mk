# Where the power goes at the workload, and how often each register group
# loads. Included by the Makefile, after its design and bench lists.

POWER_SIGNOFF ?= build/signoff/kpiv
POWER_DEF ?= build/kpiv/final.def
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_TABLE ?= build/power/$(notdir $(POWER_SIGNOFF))

.PHONY: power-table activity-table

power-table:
	@mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DEF) \
	    --report $(POWER_REPORT) --tsv $(POWER_TABLE).tsv

# The bench as make sim builds it, under a top level that counts, at
# each falling edge, the registers that changed since the last one
ACTIVITY_DIR := build/activity

$(ACTIVITY_DIR)/registers.json: $(DESIGN_FILES) tests/activity/blackboxes.v
	@mkdir -p $(ACTIVITY_DIR)
	yosys -q -l $(ACTIVITY_DIR)/yosys.log -p "read_verilog tests/activity/blackboxes.v; \
	    read_slang $(DESIGN_FILES) --top kpiv -DFUNCTIONAL; hierarchy -top kpiv; proc; opt_clean; \
	    write_json $@"

$(ACTIVITY_DIR)/kpiv_activity.sv: $(ACTIVITY_DIR)/registers.json scripts/activity_table.py
	python3 scripts/activity_table.py wrapper $< $@

$(ACTIVITY_DIR)/Vkpiv_activity: $(ACTIVITY_DIR)/kpiv_activity.sv $(DESIGN_FILES) $(BENCH_FILES) $(SIM_MODELS)
	verilator --binary --timing --assert -Wno-fatal -j 4 -DFUNCTIONAL --top-module kpiv_activity \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(ACTIVITY_DIR)/obj -o ../Vkpiv_activity $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $< \
	    > $(ACTIVITY_DIR)/build.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/build.log; exit 1)

activity-table: $(ACTIVITY_DIR)/Vkpiv_activity
	$(ACTIVITY_DIR)/Vkpiv_activity +test=workload +period_ns=7.27 > $(ACTIVITY_DIR)/workload.log 2>&1; \
	    python3 scripts/activity_table.py table $(ACTIVITY_DIR)/workload.log --tsv $(ACTIVITY_DIR)/activity.tsv

# Power estimate of a stage's layout on the workload's port activity, at the
# typical corner and 137.5 MHz, for judging a change before sign-off. The
# bench's workload is dumped with the block's ports alone; the simulation
# is built without optimization, since its run is short and the compile of
# the bench is not.
PORT_VCD_DIR := build/power/ports
ESTIMATE_STAGE ?= final
TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(SRAMS),$(call view,lib/$(sram)_typ_1p20V_25C.lib))

$(PORT_VCD_DIR)/Vport_vcd: tests/power/port_vcd.sv tests/power/ports.vlt $(DESIGN_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(PORT_VCD_DIR)
	verilator --binary --timing --assert -Wno-fatal -j 4 -DFUNCTIONAL --trace --top-module port_vcd \
	    --Mdir $(PORT_VCD_DIR)/obj -o ../Vport_vcd -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    tests/power/ports.vlt $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tests/power/port_vcd.sv \
	    > $(PORT_VCD_DIR)/build.log 2>&1 || (tail -20 $(PORT_VCD_DIR)/build.log; exit 1)

$(PORT_VCD_DIR)/workload.vcd: $(PORT_VCD_DIR)/Vport_vcd
	$< +test=workload +period_ns=7.27 +vcd=$@ > $(PORT_VCD_DIR)/workload.log 2>&1 \
	    || (tail -20 $(PORT_VCD_DIR)/workload.log; rm -f $@; exit 1)
	@grep -v '^- ' $(PORT_VCD_DIR)/workload.log | tail -1 | grep -qx 'BENCH PASS' \
	    || (tail -20 $(PORT_VCD_DIR)/workload.log; echo "power: the workload run did not pass"; rm -f $@; exit 1)

.PHONY: power-estimate
power-estimate: $(FLOW_DIR)/$(ESTIMATE_STAGE).def $(PORT_VCD_DIR)/workload.vcd
	@mkdir -p build/power
	ESTIMATE_DEF=$< ESTIMATE_VCD=$(PORT_VCD_DIR)/workload.vcd ESTIMATE_SDC=constraints/kpiv_func.sdc \
	    TYPICAL_LIBS="$(TYPICAL_LIBS)" $(PNR) tools/power_estimate.tcl > build/power/estimate_$(ESTIMATE_STAGE).log 2>&1 \
	    || (tail -20 build/power/estimate_$(ESTIMATE_STAGE).log; exit 1)
	@sed -n '/^report_power:/,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%$$/p' build/power/estimate_$(ESTIMATE_STAGE).log
