# Physical design flow, from RTL to the placed block

include tools/tools.mk

FLOW_DIR ?= build/kpiv
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
THREADS := 4

# Fill, decap, antenna and bus-hold cells, clock gates (instantiated only),
# tri-states, and scan flip-flops, which replace the plain ones after the floorplan
DONT_USE_CELLS := sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold \
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*

# Views of the kit as sign-off reads them: the flow platform's copies of the
# technology and cell views, and of an SRAM where it has one
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(SRAM_DIR)/$(1)))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach sram,$(SRAMS),$(call view,lef/$(sram).lef))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(call view,lib/$(sram)_slow_1p08V_125C.lib))
FLOW_SCRIPTS := flow/settings.tcl flow/scan.tcl

export FLOW_DIR THREADS DONT_USE_CELLS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS

.PHONY: synth floorplan grid place picture check-floorplan early flow-clean

synth: $(FLOW_DIR)/synth/kpiv.v $(FLOW_DIR)/synth/cell_count.txt
floorplan: $(FLOW_DIR)/floorplan.odb
grid: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place.def
picture: $(FLOW_DIR)/place.png

# A stage that fails leaves its log and no result
define run_stage
	@mkdir -p $(dir $@)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_DIR)/$(1).log 2>&1; then \
	    echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/times.txt; \
	else \
	    tail -30 $(FLOW_DIR)/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; \
	fi
endef

# 1. Synthesis
$(FLOW_DIR)/synth/kpiv.v: $(RTL_FILES) constraints/kpiv_func.sdc tools/synth.tcl
	$(call run_stage,synth,SYNTH_DIR=$(FLOW_DIR)/synth RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/kpiv_func.sdc $(SYNTH))

$(FLOW_DIR)/synth/cell_count.txt: $(FLOW_DIR)/synth/kpiv.v flow/cell_count.py
	python3 flow/cell_count.py $< $(SLOW_LIBS) > $@
	@cat $@

# 2. Floorplan, SRAMs, pins and scan flip-flops
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/kpiv.v flow/floorplan.tcl $(FLOW_SCRIPTS) constraints/kpiv_func.sdc
	$(call run_stage,floorplan,SYNTH_NETLIST=$< $(PNR) flow/floorplan.tcl)

# 3. Power grid
$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/floorplan.odb flow/grid.tcl $(FLOW_SCRIPTS)
	$(call run_stage,grid,$(PNR) flow/grid.tcl)

# 4. Placement and scan chains
$(FLOW_DIR)/place.def: $(FLOW_DIR)/grid.odb flow/place.tcl $(FLOW_SCRIPTS) constraints/kpiv_func.sdc
	$(call run_stage,place,$(PNR) flow/place.tcl)

# 5. Picture of the placed block
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) $(OPENROAD) -gui -exit flow/picture.tcl)
	@test -s $@ || (echo "flow: no picture written"; exit 1)

# Floorplan and scan targets on the placed block
check-floorplan: $(FLOW_DIR)/place.def
	python3 scripts/check_floorplan.py $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# Sign-off's constraint checks on the placed block
early: $(FLOW_DIR)/place.def
	signoff run signoff/kpiv.toml --early $< -j $(THREADS)

flow-clean:
	rm -rf $(FLOW_DIR)
