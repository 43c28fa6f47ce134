# Where the power goes at the workload. Included by the Makefile, after its
# design and bench lists.

POWER_SIGNOFF ?= build/signoff/kpiv
POWER_DEF ?= build/kpiv/final.def
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_TABLE ?= build/power/$(notdir $(POWER_SIGNOFF))

.PHONY: power-table

power-table:
	@mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DEF) \
	    --report $(POWER_REPORT) --tsv $(POWER_TABLE).tsv
