# Physical design flow, from RTL to the routed block and its hand-off views

include tools/tools.mk

FLOW_DIR ?= build/kpiv
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
KLAYOUT ?= klayout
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

# Without the kit every later step would fail on a missing file: stop at once,
# saying which setting is missing (make help needs neither)
ifneq ($(filter-out help,$(or $(MAKECMDGOALS),help)),)
ifeq ($(wildcard $(PLATFORM_DIR)/lef/sg13g2_tech.lef),)
$(error the kit's flow platform is not at '$(PLATFORM_DIR)': set FLOW_HOME to the flow's folder, which holds platforms/ihp-sg13g2)
endif
ifeq ($(wildcard $(SRAM_DIR)/lef),)
$(error the kit's SRAMs are not at '$(SRAM_DIR)': set PDK_ROOT to the folder that holds ihp-sg13g2)
endif
endif
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(SRAM_DIR)/$(1)))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach sram,$(SRAMS),$(call view,lef/$(sram).lef))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(call view,lib/$(sram)_slow_1p08V_125C.lib))
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAMS),$(call view,lib/$(sram)_fast_1p32V_m55C.lib))
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach sram,$(SRAMS),$(call view,gds/$(sram).gds))
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS)
# GDS merge, where the SRAMs' bit-cell kit has layout-free cells
GDS_MERGE := $(FLOW_HOME)/util/def2stream.py
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
FLOW_SCRIPTS := flow/settings.tcl flow/scan.tcl
# The layout is implemented at the 160 MHz grade and signed off at both
FLOW_SDC := constraints/kpiv_160_func.sdc
FLOW_SHIFT_SDC := constraints/kpiv_160_shift.sdc
# The grade that the own reports and hand-off checks take: 137 or 160
GRADE ?= 160

export FLOW_DIR FLOW_SDC FLOW_SHIFT_SDC THREADS DONT_USE_CELLS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS

.PHONY: synth floorplan grid place cts route repair final gds picture spares-picture readme-picture record-spares-picture views eco \
    check-floorplan early flow-clean FORCE

synth: $(FLOW_DIR)/synth/kpiv.v $(FLOW_DIR)/synth/cell_count.txt
floorplan: $(FLOW_DIR)/floorplan.odb
grid: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place.def
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
repair: $(FLOW_DIR)/repair.odb
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png
spares-picture: $(FLOW_DIR)/place_spares.png
eco: $(FLOW_DIR)/eco.def

# Content stamps. The checkout is laid anew with new dates while build/
# stays, so a stage depends on a list of its inputs' hashes and settings,
# which is rewritten only when it differs.
STAMPS := $(FLOW_DIR)/stamps
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new && printf '%s\n' $(foreach value,$(3),'$(value)') >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef
FORCE:

$(eval $(call stamp,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS),\
    $(TOOL_VERSIONS) $(RTL_FILES) $(DONT_USE_CELLS) threads=$(THREADS)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_SDC) $(KIT_VIEWS),$(TOOL_VERSIONS)))
$(eval $(call stamp,grid,flow/grid.tcl $(FLOW_SCRIPTS),$(TOOL_VERSIONS)))
$(eval $(call stamp,place,flow/place.tcl flow/spares.tcl $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock.tcl $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(eval $(call stamp,route,flow/route.tcl $(FLOW_SCRIPTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC),$(TOOL_VERSIONS)))
$(eval $(call stamp,extract,flow/extract.tcl $(FLOW_SCRIPTS),$(TOOL_VERSIONS)))
$(eval $(call stamp,repair,flow/eco.tcl $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(eval $(call stamp,final,flow/final.tcl $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(eval $(call stamp,gds,$(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(GDS_MERGE) $(CELL_GDS) $(MACRO_GDS),$(KLAYOUT)))
$(eval $(call stamp,picture,flow/picture.tcl flow/settings.tcl,$(OPENROAD)))
$(eval $(call stamp,views,flow/views.tcl flow/abstract.tcl flow/handoff_sdc.tcl scripts/liberty_complete.py $(FLOW_SCRIPTS) constraints/kpiv_*.sdc,$(TOOL_VERSIONS)))
$(eval $(call stamp,eco,flow/eco.tcl $(FLOW_SCRIPTS) $(FLOW_SDC),$(TOOL_VERSIONS)))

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
$(FLOW_DIR)/synth/kpiv.v: $(STAMPS)/synth
	$(call run_stage,synth,SYNTH_DIR=$(FLOW_DIR)/synth RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) $(SYNTH))

$(FLOW_DIR)/synth/cell_count.txt: $(FLOW_DIR)/synth/kpiv.v flow/cell_count.py
	python3 flow/cell_count.py $< $(SLOW_LIBS) > $@
	@cat $@

# 2. Floorplan, SRAMs, pins and scan flip-flops
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/kpiv.v $(STAMPS)/floorplan
	$(call run_stage,floorplan,SYNTH_NETLIST=$< $(PNR) flow/floorplan.tcl)

# 3. Power grid
$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/floorplan.odb $(STAMPS)/grid
	$(call run_stage,grid,$(PNR) flow/grid.tcl)

# 4. Placement and scan chains
$(FLOW_DIR)/place.def: $(FLOW_DIR)/grid.odb $(STAMPS)/place
	$(call run_stage,place,$(PNR) flow/place.tcl)

# 5. Clock trees and timing repair at both corners
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.def $(STAMPS)/cts
	$(call run_stage,cts,$(PNR) flow/cts.tcl)

# 6. Global routing, antennas, fill and detailed routing
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb $(STAMPS)/route
	$(call run_stage,route,$(PNR) flow/route.tcl)

# 7. Repair on the extracted wires, with an incremental route, then the final
# database, DEF and netlist, and extracted timing at both corners
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb $(STAMPS)/extract
	$(call run_stage,extract,$(PNR) flow/extract.tcl)

$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/route.spef $(STAMPS)/repair
	$(call run_stage,repair,REPAIR_FROM=route REPAIR_TO=repair $(PNR) flow/eco.tcl)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/repair.odb $(STAMPS)/final
	$(call run_stage,final,$(PNR) flow/final.tcl)

# 8. GDS: the routed DEF merged with the cells' and SRAMs' layouts. The
# technology file gets the LEFs by full path, since KLayout looks for them
# from the DEF's folder.
# GDS merge of the DEF ($<) with the kit's cells and SRAMs, with a
# technology file beside the GDS; the argument names the stage
define merge_gds
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>.*</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' \
	    $(PLATFORM_DIR)/sg13g2.lyt > $(dir $@)klayout.lyt
	$(call run_stage,$(1),GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=kpiv \
	    -rd in_def=$< -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(dir $@)klayout.lyt -rd layer_map= -r $(GDS_MERGE))
	@test -s $@ || (echo "flow: no GDS written"; exit 1)
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(STAMPS)/gds
	$(call merge_gds,gds)

# Pictures of the placed block, and of the routed block with its wires
# The README's small picture of the routed block, committed under runs/
readme-picture: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath runs/layout.png) LAYOUT_WIRES=1 LAYOUT_WIDTH=400 \
	    $(OPENROAD) -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_readme.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_readme.log; exit 1)
	@test -s runs/layout.png || (echo "flow: no picture written"; exit 1)

# The run record's picture of the spare clusters on the placed block,
# committed under runs/
record-spares-picture: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath runs/spares.png) LAYOUT_WIRES=0 LAYOUT_SPARES=1 \
	    LAYOUT_WIDTH=600 $(OPENROAD) -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_record.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/picture_record.log; exit 1)
	@test -s runs/spares.png || (echo "flow: no picture written"; exit 1)

# The placed block with its spare cells highlighted
$(FLOW_DIR)/place_spares.png: $(FLOW_DIR)/place.def $(STAMPS)/picture
	$(call run_stage,picture_spares,QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
	    LAYOUT_WIRES=0 LAYOUT_SPARES=1 $(OPENROAD) -gui -exit flow/picture.tcl)
	@test -s $@ || (echo "flow: no picture written"; exit 1)

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def $(STAMPS)/picture
	$(call run_stage,picture_$*,QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
	    LAYOUT_WIRES=$(if $(filter final,$*),1,0) $(OPENROAD) -gui -exit flow/picture.tcl)
	@test -s $@ || (echo "flow: no picture written"; exit 1)

# 9. Hand-off views: LEF abstract, and by grade, mode and corner a timing
# view and constraints that stand alone, each written in a session of its
# own, with the netlist and its extracted parasitics at each corner. The
# timing views are written from the grade's SDC without its input driver
# lines, since a timing model would count the driver into every arc. The
# writer's model then gets its supply pins from the abstract, and the clock
# pins' transition limit and the checks between clk and axi_clk from the
# hand-off SDC of its grade, mode and corner, which the chip reads beside it
# (scripts/liberty_complete.py). views/ holds committed copies of the
# hand-off layout's abstract and of its 137.5 MHz grade's timing views and
# constraints, and views/160 the 160 MHz grade's; sign-off holds each equal
# to a rebuild.
VIEW_GRADES := 137 160
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
grade_sdc = constraints/kpiv$(if $(filter 160,$(1)),_160)_$(2).sdc

# Layouts. The final block is final.* in $(FLOW_DIR); a metal-only change on
# it writes kpiv.* into a folder of its own name, $(FLOW_DIR)/NAME. Each
# layout gets its views in its folder's views/, and LAYOUT picks the one that
# make views, the reports and the own checks take.
LAYOUT ?= final
layout_dir = $(FLOW_DIR)$(if $(filter-out final,$(1)),/$(1))
layout_base = $(call layout_dir,$(1))/$(if $(filter final,$(1)),final,kpiv)
layout_stage = $(if $(filter-out final,$(1)),$(1)/)$(2)
layout_views = $(call layout_dir,$(1))/views
LAYOUT_BASE = $(call layout_base,$(LAYOUT))
# Sign-off configuration whose parasitics the own reports of a layout read
layout_signoff_final := kpiv

# A grade's views of LAYOUT, or of the layout given second
grade_views = $(call layout_views,$(or $(2),$(LAYOUT)))$(if $(filter 160,$(1)),/160)
# Timing views (lib) or hand-off SDCs (sdc) of a layout, at every grade or at the one given third
timing_views = $(foreach grade,$(or $(3),$(VIEW_GRADES)),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(call grade_views,$(grade),$(1))/kpiv_$(mode)_$(corner).$(2))))
layout_all_views = $(call layout_views,$(1))/kpiv.lef $(call timing_views,$(1),lib) $(call timing_views,$(1),sdc) \
    $(call layout_views,$(1))/kpiv.v $(foreach corner,$(VIEW_CORNERS),$(call layout_views,$(1))/kpiv_$(corner).spef)
VIEWS_DIR = $(call layout_views,$(LAYOUT))
VIEWS = $(call layout_all_views,$(LAYOUT))
views: $(VIEWS)

$(FLOW_DIR)/view_sdc/kpiv_%.sdc: constraints/kpiv_%.sdc $(STAMPS)/views
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The views scripts read VIEW_LAYOUT.odb and VIEW_LAYOUT_CORNER.spef
define layout_view_copies
$(call layout_views,$(1))/kpiv.lef: $(call layout_base,$(1)).def $(STAMPS)/views
	$$(call run_stage,$(call layout_stage,$(1),views_lef),VIEW_LAYOUT=$(call layout_base,$(1)) ABSTRACT_FILE=$$@ \
	    $(PNR) flow/abstract.tcl)

$(call layout_views,$(1))/kpiv.v: $(call layout_base,$(1)).def
	@mkdir -p $$(@D)
	cp $(call layout_base,$(1)).v $$@

$(call layout_views,$(1))/kpiv_%.spef: $(call layout_base,$(1)).def
	@mkdir -p $$(@D)
	cp $(call layout_base,$(1))_$$*.spef $$@
endef

# Arguments: layout, grade, mode, corner
define timing_view
$(call grade_views,$(2),$(1))/kpiv_$(3)_$(4).lib: $(call layout_base,$(1)).def \
    $(FLOW_DIR)/view_sdc/$(notdir $(call grade_sdc,$(2),$(3))) \
    $(call grade_views,$(2),$(1))/kpiv_$(3)_$(4).sdc $(call layout_views,$(1))/kpiv.lef $(STAMPS)/views
	@rm -f $$@
	$$(call run_stage,$(call layout_stage,$(1),views_$(2)_$(3)_$(4)),VIEW_LAYOUT=$(call layout_base,$(1)) \
	    VIEW_MODE=$(3) VIEW_CORNER=$(4) VIEW_GRADE=$(2) VIEW_SDC=$(FLOW_DIR)/view_sdc/$(notdir $(call grade_sdc,$(2),$(3))) \
	    VIEW_FILE=$$@.raw $(PNR) flow/views.tcl)
	python3 scripts/liberty_complete.py $$@.raw --sdc $(call grade_views,$(2),$(1))/kpiv_$(3)_$(4).sdc \
	    --lef $(call layout_views,$(1))/kpiv.lef -o $$@
	@rm $$@.raw

$(call grade_views,$(2),$(1))/kpiv_$(3)_$(4).sdc: $(call layout_base,$(1)).def $(call grade_sdc,$(2),$(3)) $(STAMPS)/views
	$$(call run_stage,$(call layout_stage,$(1),handoff_$(2)_$(3)_$(4)),VIEW_LAYOUT=$(call layout_base,$(1)) \
	    VIEW_MODE=$(3) VIEW_CORNER=$(4) HANDOFF_SDC=$(call grade_sdc,$(2),$(3)) HANDOFF_FILE=$$@ $(PNR) flow/handoff_sdc.tcl)
endef

# Every rule of one layout's views
layout_view_rules = $(eval $(call layout_view_copies,$(1)))$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),\
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(1),$(grade),$(mode),$(corner))))))
$(call layout_view_rules,final)

# Copy a layout's abstract, timing views and constraints into views/ for a
# release; the make file that adds the hand-off layout names it in
# commit-views
define commit_views
	@mkdir -p views/160
	cp $(call layout_views,$(1))/kpiv.lef $(call timing_views,$(1),lib,137) $(call timing_views,$(1),sdc,137) views/
	cp $(call timing_views,$(1),lib,160) $(call timing_views,$(1),sdc,160) views/160/
endef

# 10. ECO on the final block, with an incremental route
$(FLOW_DIR)/eco.def: $(FLOW_DIR)/final.def $(STAMPS)/eco
	$(call run_stage,eco,REPAIR_FROM=final REPAIR_TO=eco $(PNR) flow/eco.tcl)

# Floorplan and scan targets on the placed block, or on a change's routed
# layout with the spares that it uses
check-floorplan: $(if $(filter final,$(LAYOUT)),$(FLOW_DIR)/place.def,$(LAYOUT_BASE).def)
	python3 scripts/check_floorplan.py $< $(if $(filter-out final,$(LAYOUT)),--routed \
	    --used-spares $(call layout_dir,$(LAYOUT))/used_spares.txt) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# Sign-off's constraint checks on the placed block
early: $(FLOW_DIR)/place.def
	signoff run signoff/kpiv.toml --early $< -j $(THREADS)

# Start of both grades' [frozen] tables: release 2.1's final block, built by
# that release's own make from its commit. Release 2.2 changed no pin of it.
RELEASE_2_1_COMMIT := 7e7bdb1
FROZEN_START_DIR := build/release-2.1
FROZEN_START := $(FROZEN_START_DIR)/build/kpiv/final.def

.PHONY: frozen-start
frozen-start: $(FROZEN_START)

$(FROZEN_START):
	rm -rf $(FROZEN_START_DIR)
	mkdir -p $(FROZEN_START_DIR)
	git archive $(RELEASE_2_1_COMMIT) | tar -x -C $(FROZEN_START_DIR)
	unset MAKEFLAGS MAKELEVEL FLOW_DIR FLOW_SDC FLOW_SHIFT_SDC GRADE RELEASE LAYOUT; \
	    $(MAKE) -C $(FROZEN_START_DIR) final > build/release-2.1.log 2>&1 || (tail -30 build/release-2.1.log; exit 1)
	@test -s $@ || (echo "frozen-start: no layout at $@"; exit 1)

# Sign-off of a layout at both grades, configurations $(1) and $(2), then
# the own reports, checks and trials on its results with the make arguments
# $(3): the checks $(4) at both grades, as the period matters to them, and
# $(5) once. With RELEASE set, sign-off applies its release bars and compares
# the figures with runs/signoff.csv instead of writing them. Released, the
# two sign-off runs go side by side; recording, one after the other, since
# both write that file.
define signoff_pair
	@status=0; \
	if [ -n "$(RELEASE)" ]; then \
	    signoff run signoff/$(1).toml -j $(THREADS) --release > build/signoff-$(1).log 2>&1 & released=$$!; \
	    signoff run signoff/$(2).toml -j $(THREADS) --release || status=1; \
	    wait $$released || status=1; \
	    grep -E '^(PASS|FAIL|N/A|OPEN|SIGNOFF|        fail)' build/signoff-$(1).log; \
	else \
	    signoff run signoff/$(1).toml -j $(THREADS) --record || status=1; \
	    signoff run signoff/$(2).toml -j $(THREADS) --record || status=1; \
	fi; \
	for grade in 137 160; do \
	    $(MAKE) --no-print-directory -k $(3) GRADE=$$grade $(4) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k $(3) $(5) || status=1; \
	exit $$status
endef

# Every stage to GDS, the hand-off views, the floorplan and scan targets on
# the placed and routed block, the feed points against the routed grid, and
# sign-off of the final block at both grades with its own checks and trials
OWN_GRADE_CHECKS := path-report capture-report handoff-check model-trial clock-skew
OWN_CHECKS := scan-shift xcheck abstract-trial

.PHONY: signoff release drc-full

release:
	$(MAKE) signoff RELEASE=1

signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png $(call layout_all_views,final) $(FROZEN_START)
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
	python3 scripts/check_floorplan.py $(FLOW_DIR)/final.def --routed --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
	python3 scripts/power_sources.py $(FLOW_DIR)/final.def --check signoff/kpiv.power.toml
	$(call signoff_pair,kpiv,kpiv_160,LAYOUT=final,$(OWN_GRADE_CHECKS),$(OWN_CHECKS))

# Copy the final block's abstract, timing views and constraints into views/
# for a release
.PHONY: commit-views
commit-views: $(call layout_all_views,final)
	$(call commit_views,final)

# The kit's DRC deck with its extra rules, which the sign-off runs leave out
drc-full: $(FLOW_DIR)/final.gds $(FLOW_DIR)/synth/kpiv.v
	@start=$$(date +%s); status=0; \
	signoff run signoff/kpiv_drc.toml --only drc -j $(THREADS) -D layout=$(FLOW_DIR)/final \
	    -D synth=$(FLOW_DIR)/synth/kpiv.v --out build/signoff-drc-full || status=1; \
	echo "drc-full: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

flow-clean:
	rm -rf $(FLOW_DIR)

include flow/trial.mk
