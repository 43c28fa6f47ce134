# Abstract trial: the block's abstract and a stand-in receiver in a stand-in
# chip, with the outline of LAYOUT. ABSTRACT=build/trial/old.lef points it at
# another abstract.
ABSTRACT ?= $(VIEWS_DIR)/kpiv.lef
TRIAL_DIR ?= build/trial$(if $(filter-out final,$(LAYOUT)),/$(LAYOUT))

.PHONY: abstract-trial
abstract-trial: $(ABSTRACT)
	@mkdir -p $(TRIAL_DIR)
	@echo "trial: $(ABSTRACT), log in $(TRIAL_DIR)/abstract_trial.log"
	@ABSTRACT=$(ABSTRACT) TRIAL_DIR=$(TRIAL_DIR) TRIAL_DEF=$(LAYOUT_BASE).def $(PNR) flow/abstract_trial.tcl > $(TRIAL_DIR)/abstract_trial.log 2>&1; \
	status=$$?; \
	grep -E '^(trial: \([abc]\)|Error)' $(TRIAL_DIR)/abstract_trial.log; \
	exit $$status

# Spare trial: a metal-only change on the final block, spare gates put in
# series on live nets and routed on the routed database, with its own GDS
SPARE_TRIAL_DIR := $(FLOW_DIR)/spare_trial

.PHONY: spare-trial
spare-trial: $(SPARE_TRIAL_DIR)/kpiv.gds

$(eval $(call stamp,spare_trial,flow/spare_trial.tcl $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))

$(SPARE_TRIAL_DIR)/kpiv.def: $(FLOW_DIR)/final.def $(STAMPS)/spare_trial
	$(call run_stage,spare_trial,$(PNR) flow/spare_trial.tcl)

$(SPARE_TRIAL_DIR)/kpiv.gds: $(SPARE_TRIAL_DIR)/kpiv.def $(STAMPS)/gds
	$(call merge_gds,spare_trial_gds)

# The floorplan and scan target check on the trial's layout, with the
# spares that it uses
.PHONY: check-spare-trial
check-spare-trial: $(SPARE_TRIAL_DIR)/kpiv.def
	python3 scripts/check_floorplan.py $< --routed --used-spares $(SPARE_TRIAL_DIR)/used_spares.txt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The run record's pictures of the spare trial, one around each cluster
# used, committed under runs/ as spare-trial-CLUSTER.png
.PHONY: record-spare-trial-pictures
record-spare-trial-pictures: $(SPARE_TRIAL_DIR)/kpiv.def flow/spare_trial_picture.tcl
	@rm -f runs/spare-trial-*.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< TRIAL_CHANGES=$(SPARE_TRIAL_DIR)/changes.txt LAYOUT_PNG=$(abspath runs/spare-trial) \
	    $(OPENROAD) -gui -exit flow/spare_trial_picture.tcl > $(SPARE_TRIAL_DIR)/picture.log 2>&1 \
	    || (tail -20 $(SPARE_TRIAL_DIR)/picture.log; exit 1)
	@ls runs/spare-trial-*.png > /dev/null 2>&1 || (echo "flow: no picture written"; exit 1)
