# Release 1.2: the functional ECO on the routed block of release 1.1.
# Included after flow/flow.mk. The released RTL, model, testbench, scripts
# and constraints stay as they are: the patches go onto copies under
# build/eco/src, and the ECO's stages start from the released final database.

include tools/eco.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/kpiv
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SIGNOFF := build/signoff/kpiv_eco
# Sign-off of the ECO's layout reads and writes its own folders
ECO_REPORTS := REPORT_DIR=$(ECO_DIR)/reports TIMING_DEF=$(ECO_FLOW)/final.def \
    SLOW_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef FAST_SPEF=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ECO_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" -o $(ECO_FLOW)/repair.odb

.PHONY: eco-layout eco-sources eco-cases eco-synth eco-views eco-picture eco-signoff eco-checks eco-ci eco-frozen eco-frozen-check eco-commit-views

eco-layout: $(ECO_DIR)/cases/summary.txt $(ECO_FLOW)/final.gds eco-views

define eco_stamp
$(ECO_STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new && printf '%s\n' $(foreach value,$(3),'$(value)') >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi
endef

define eco_stage
	@mkdir -p $(ECO_FLOW)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO_FLOW)/$(1).log 2>&1; then \
	    echo "eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/times.txt; \
	else \
	    tail -30 $(ECO_FLOW)/$(1).log; echo "eco: $(1) failed, see $(ECO_FLOW)/$(1).log"; exit 1; \
	fi
endef

RELEASED_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py)
$(eval $(call eco_stamp,sources,$(ECO_PATCHES) $(RELEASED_SOURCES)))
$(eval $(call eco_stamp,cones,eco/cones.py,))
$(eval $(call eco_stamp,edit,eco/edit.tcl eco/settings.tcl flow/settings.tcl flow/scan.tcl,$(TOOL_VERSIONS)))
$(eval $(call eco_stamp,extract,flow/extract.tcl flow/settings.tcl,$(TOOL_VERSIONS)))
$(eval $(call eco_stamp,repair,eco/repair.tcl eco/settings.tcl flow/settings.tcl constraints/kpiv_func.sdc,$(TOOL_VERSIONS)))

# 1. Patched copies of the RTL, model and testbench, and the model's cases
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-cases: $(ECO_DIR)/cases/summary.txt

$(ECO_DIR)/cases/summary.txt: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/model/test_model.py
	rm -rf $(ECO_DIR)/cases
	mkdir -p $(ECO_DIR)/cases
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_DIR)/cases > $@.new
	@for case in $(ECO_DIR)/cases/*/; do $(PYTHON) $(ECO_SRC)/model/kpiv_model.py --case $$case || exit 1; done
	mv $@.new $@

# The ECO's stages, in a make whose flow folder is the release's. The stages
# that the flow's own rules make are run in a second make, whose flow folder
# is the ECO's.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

# 2. The patched RTL through the released synthesis script, in the flow's
# own stage with the ECO's folder
eco-synth: $(ECO_FLOW)/synth/kpiv.v

$(ECO_FLOW)/synth/kpiv.v: $(ECO_SRC)/applied FORCE
	@$(ECO_MAKE) $(ECO_FLOW)/synth/kpiv.v $(ECO_FLOW)/synth/cell_count.txt

# 3. Registers whose next state changed, and the new ones, between the
# released and the patched netlist
$(ECO_DIR)/changed_registers.txt: $(FLOW_DIR)/synth/kpiv.v $(ECO_FLOW)/synth/kpiv.v tools/eco_registers.py
	@mkdir -p $(ECO_DIR)/registers
	$(ECO_REGISTERS) $(FLOW_DIR)/synth/kpiv.v $(ECO_FLOW)/synth/kpiv.v $(addprefix --lib ,$(SLOW_LIBS)) \
	    --work $$(realpath $(ECO_DIR)/registers) --threads $(THREADS) --out $@

# 4. Their fan-in cones in the patched netlist, with the logic that the
# layout already has proved and read from it
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/changed_registers.txt $(FLOW_DIR)/final.def $(ECO_STAMPS)/cones
	$(PYTHON) eco/cones.py $< $(FLOW_DIR)/synth/kpiv.v $(ECO_FLOW)/synth/kpiv.v --layout $(FLOW_DIR)/final.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --proofs $(ECO_DIR)/proofs.smt2 --out $@ --report $(ECO_DIR)/cones.txt

# 5. The edits on the released database, placement of the new cells with
# every start cell locked, and the incremental route
$(ECO_FLOW)/route.odb: $(ECO_DIR)/cones.tcl $(FLOW_DIR)/final.def $(ECO_STAMPS)/edit
	$(call eco_stage,edit,FLOW_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_CONES=$(ECO_DIR)/cones.tcl \
	    ECO_CHAINS=$(FLOW_DIR)/scan_chains.txt $(PNR) eco/edit.tcl)

# 6. Extraction, and repair of what changed on the extracted wires
$(ECO_FLOW)/route.spef: $(ECO_FLOW)/route.odb $(ECO_STAMPS)/extract
	$(call eco_stage,extract,FLOW_DIR=$(ECO_FLOW) $(PNR) flow/extract.tcl)

$(ECO_FLOW)/repair.odb: $(ECO_FLOW)/route.spef $(ECO_STAMPS)/repair
	$(call eco_stage,repair,FLOW_DIR=$(ECO_FLOW) $(PNR) eco/repair.tcl)

# 7. The flow's final stage, GDS and views in the ECO's folder. The flow's
# make file does not see the ECO's repair stage, so a new repair database
# takes the old final one away.
$(ECO_FLOW)/final.def: $(ECO_FLOW)/repair.odb
	rm -f $@
	@$(ECO_MAKE) $@

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def FORCE
	@$(ECO_MAKE) $@

endif

eco-views: $(ECO_FLOW)/final.def
	@$(ECO_MAKE) views

ECO_SCAN_MASTERS := sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

eco-frozen: $(ECO_FLOW)/final.def
	$(PYTHON) eco/frozen.py $(ECO_FLOW)/eco_record.txt --scan-masters $(ECO_SCAN_MASTERS) --out signoff/kpiv_eco.frozen.toml

# The committed table must be the one that this ECO's record gives
eco-frozen-check: $(ECO_FLOW)/final.def
	@$(PYTHON) eco/frozen.py $(ECO_FLOW)/eco_record.txt --scan-masters $(ECO_SCAN_MASTERS) --out $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml signoff/kpiv_eco.frozen.toml \
	    || (diff $(ECO_DIR)/frozen.toml signoff/kpiv_eco.frozen.toml | head -20; \
	        echo "eco: signoff/kpiv_eco.frozen.toml is not this ECO's; make eco-frozen writes it"; exit 1)

# The picture of the ECO's layout with its cells marked, committed under runs/
eco-picture: $(ECO_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FLOW)/final.def LAYOUT_PNG=$(abspath runs/layout-eco.png) LAYOUT_WIDTH=800 \
	    LAYOUT_MARK="$(ECO_FLOW)/eco_record.txt $(ECO_FLOW)/repair_record.txt" \
	    $(OPENROAD) -gui -exit flow/picture.tcl > $(ECO_FLOW)/picture_eco.log 2>&1 || (tail -20 $(ECO_FLOW)/picture_eco.log; exit 1)
	@test -s runs/layout-eco.png || (echo "eco: no picture written"; exit 1)

# The own checks and trials on the ECO's layout, as on the release's
eco-checks:
	@status=0; \
	python3 scripts/check_floorplan.py $(ECO_FLOW)/final.def --routed --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) || status=1; \
	python3 scripts/power_sources.py $(ECO_FLOW)/final.def --check signoff/kpiv.power.toml || status=1; \
	$(ECO_MAKE) -k $(ECO_REPORTS) path-report clock-skew capture-report || status=1; \
	$(ECO_MAKE) SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_STAGE= scan-shift || status=1; \
	$(ECO_MAKE) xcheck || status=1; \
	$(ECO_MAKE) -k HANDOFF_REPORTS=$(ECO_DIR)/handoff TRIAL_DIR=$(ECO_DIR)/trial abstract-trial handoff-check model-trial || status=1; \
	exit $$status

# The ECO's layout, its sign-off and the own checks
eco-signoff: eco-layout eco-frozen-check
	@status=0; \
	signoff run signoff/kpiv_eco.toml -j $(THREADS) $(if $(RELEASE),--release,--record) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# What CI runs on the patched copy: the ECO configuration's lock, design and
# bench checks
eco-ci: $(ECO_DIR)/cases/summary.txt
	signoff run signoff/kpiv_eco.toml --only lock,design,bench -j 8 --out $(SIGNOFF_CI)/eco

# The ECO's abstract, timing views and constraints into views/eco
eco-commit-views: eco-views
	@mkdir -p views/eco
	cp $(ECO_FLOW)/views/kpiv.lef $(ECO_FLOW)/views/kpiv_*.lib $(ECO_FLOW)/views/kpiv_*.sdc views/eco/
