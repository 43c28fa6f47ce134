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
