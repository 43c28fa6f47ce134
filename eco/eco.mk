# Release 2.2: IRQ_STATUS and IRQ_ENABLE bit 3 OUTLIER, made in metal alone
# on release 2.1's final block. rtl/ and tb/ stay release 2.1's; the change's
# sources are patched copies under build/eco. Included after flow/flow.mk.

ECO_DIR := build/eco
ECO_RTL_PATCH := eco/outlier_irq_rtl.patch
ECO_TB_PATCH ?= eco/outlier_irq_tb.patch
ECO_PATCHES = $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-synth outlier-irq

eco-sources: $(ECO_DIR)/applied.txt
eco-synth: $(ECO_DIR)/synth/kpiv.v

# Patched sources. Both patches go onto fresh copies in a folder of their
# own, which takes the place of the old copies only when every hunk applied
# exactly, without fuzz.
$(eval $(call stamp,eco_sources,$(sort $(shell find rtl tb -type f)) $(ECO_PATCHES),$(ECO_PATCHES)))

$(ECO_DIR)/applied.txt: $(STAMPS)/eco_sources
	@rm -rf $(ECO_DIR)/patching && mkdir -p $(ECO_DIR)/patching
	cp -r rtl tb $(ECO_DIR)/patching/
	@for patch in $(ECO_PATCHES); do \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_DIR)/patching \
	        < $$patch > $(ECO_DIR)/patch.log 2>&1; then \
	        cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply to rtl/ and tb/"; exit 1; \
	    fi; \
	    echo "eco: applied $$patch"; \
	done
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@mv $(ECO_DIR)/patching/rtl $(ECO_DIR)/patching/tb $(ECO_DIR)/ && rmdir $(ECO_DIR)/patching
	@sha256sum $(ECO_PATCHES) > $@

# Synthesis of the patched RTL with the flow's own script and settings. The
# netlist is sign-off's resynthesized RTL for the change, not a layout input.
$(eval $(call stamp,eco_synth,$(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS),\
    $(TOOL_VERSIONS) $(ECO_RTL_FILES) $(DONT_USE_CELLS) threads=$(THREADS)))
$(STAMPS)/eco_synth: $(ECO_DIR)/applied.txt

$(ECO_DIR)/synth/kpiv.v: $(STAMPS)/eco_synth
	$(call run_stage,eco_synth,SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(FLOW_SDC) $(SYNTH))

# The change's layout stage on the final block's database and parasitics. A
# stage that ends without one of its files fails, and the files of an
# earlier run are removed first, so that none of them can stand in.
OUTLIER_IRQ_DIR := $(call layout_dir,outlier_irq)
OUTLIER_IRQ_SCRIPT ?= flow/outlier_irq.tcl
OUTLIER_IRQ_FILES := kpiv.odb kpiv.def kpiv.v kpiv.spef kpiv_slow.spef kpiv_fast.spef used_spares.txt changes.txt

$(eval $(call stamp,outlier_irq,$(OUTLIER_IRQ_SCRIPT) $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))

$(OUTLIER_IRQ_DIR)/kpiv.def: $(FLOW_DIR)/final.def $(STAMPS)/outlier_irq
	@rm -f $(addprefix $(OUTLIER_IRQ_DIR)/,$(OUTLIER_IRQ_FILES))
	$(call run_stage,outlier_irq,$(PNR) $(OUTLIER_IRQ_SCRIPT))
	@for file in $(OUTLIER_IRQ_FILES); do \
	    test -s $(OUTLIER_IRQ_DIR)/$$file || { echo "flow: outlier_irq wrote no $(OUTLIER_IRQ_DIR)/$$file"; missing=1; }; \
	done; \
	if [ -n "$$missing" ]; then rm -f $@; exit 1; fi

$(OUTLIER_IRQ_DIR)/kpiv.gds: $(OUTLIER_IRQ_DIR)/kpiv.def $(STAMPS)/gds
	$(call merge_gds,$(call layout_stage,outlier_irq,gds))

outlier-irq: $(OUTLIER_IRQ_DIR)/kpiv.gds

# Views of the changed layout, which are release 2.2's hand-off
$(call layout_view_rules,outlier_irq)
layout_signoff_outlier_irq := kpiv_eco

commit-views: $(call layout_all_views,outlier_irq)
	$(call commit_views,outlier_irq)

# Release 2.2's design descriptions against a fresh generation from
# design.json and design_160.json
.PHONY: eco-design check-eco-design
eco-design:
	python3 scripts/eco_design.py

check-eco-design:
	python3 scripts/eco_design.py --check
