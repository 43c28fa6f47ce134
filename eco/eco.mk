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

# The run record's pictures of the change, one around each spare cluster
# that it uses, committed under runs/ as outlier-irq-CLUSTER.png
.PHONY: record-outlier-irq-pictures
record-outlier-irq-pictures: $(OUTLIER_IRQ_DIR)/kpiv.def flow/outlier_irq_picture.tcl
	@rm -f runs/outlier-irq-*.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< USED_SPARES=$(OUTLIER_IRQ_DIR)/used_spares.txt SPARE_CLUSTERS=$(FLOW_DIR)/spares.txt \
	    LAYOUT_PNG=$(abspath runs/outlier-irq) $(OPENROAD) -gui -exit flow/outlier_irq_picture.tcl > $(OUTLIER_IRQ_DIR)/picture.log 2>&1 \
	    || (tail -20 $(OUTLIER_IRQ_DIR)/picture.log; exit 1)
	@grep '^picture:' $(OUTLIER_IRQ_DIR)/picture.log
	@ls runs/outlier-irq-*.png > /dev/null 2>&1 || (echo "flow: no picture written"; exit 1)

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

# Release 2.2: release 2.1's final block, the change on it with its GDS and
# views, the floorplan and scan target check on the changed layout with the
# spares it uses, the feed points against its grid, and sign-off of it at
# both grades with the own checks on its results
ECO_GRADE_CHECKS := $(OWN_GRADE_CHECKS) clock-skew
ECO_CHECKS := $(filter-out clock-skew,$(OWN_CHECKS))

.PHONY: signoff release drc-full

release:
	$(MAKE) signoff RELEASE=1

signoff: $(OUTLIER_IRQ_DIR)/kpiv.gds $(call layout_all_views,outlier_irq) $(ECO_DIR)/synth/kpiv.v
	python3 scripts/check_floorplan.py $(OUTLIER_IRQ_DIR)/kpiv.def --routed --used-spares $(OUTLIER_IRQ_DIR)/used_spares.txt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
	python3 scripts/power_sources.py $(OUTLIER_IRQ_DIR)/kpiv.def --check signoff/kpiv.power.toml
	$(call signoff_pair,kpiv_eco,kpiv_eco_160,LAYOUT=outlier_irq,$(ECO_GRADE_CHECKS),$(ECO_CHECKS))

# The kit's DRC deck with its extra rules, which the sign-off runs leave
# out, on the changed layout (DRC_LAYOUT=final: on the final block)
DRC_LAYOUT ?= outlier_irq
DRC_SYNTH = $(if $(filter final,$(DRC_LAYOUT)),$(FLOW_DIR)/synth/kpiv.v,$(ECO_DIR)/synth/kpiv.v)

drc-full: $(call layout_base,$(DRC_LAYOUT)).gds $(DRC_SYNTH)
	@start=$$(date +%s); status=0; \
	signoff run signoff/kpiv_drc.toml --only drc -j $(THREADS) -D layout=$(call layout_base,$(DRC_LAYOUT)) \
	    -D synth=$(DRC_SYNTH) --out build/signoff-drc-full || status=1; \
	echo "drc-full: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Mutants of the new register logic against the patched bench, one build
# with a plusarg that selects the mutant
.PHONY: eco-mutants
eco-mutants: $(ECO_DIR)/applied.txt design_eco.json
	python3 scripts/eco_mutants.py --design design_eco.json --out $(ECO_DIR)/mutants
