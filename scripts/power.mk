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
	    --Mdir $(ACTIVITY_DIR)/obj -o ../Vkpiv_activity $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $< \
	    > $(ACTIVITY_DIR)/build.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/build.log; exit 1)

activity-table: $(ACTIVITY_DIR)/Vkpiv_activity
	$(ACTIVITY_DIR)/Vkpiv_activity +test=workload +period_ns=7.27 > $(ACTIVITY_DIR)/workload.log 2>&1; \
	    python3 scripts/activity_table.py table $(ACTIVITY_DIR)/workload.log --tsv $(ACTIVITY_DIR)/activity.tsv
