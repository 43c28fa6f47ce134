# Checks of the hand-off views on the routed block. Included after
# flow/flow.mk, which sets the views and the kit's files.
#
# handoff-check: the hand-off netlist, parasitics and SDC alone, with the
# kit's Liberty, against the routed block under the block's own SDC.
# model-trial: the timing models at a stand-in top level under the hand-off
# SDC, against the hand-off netlist under the same SDC (model-slacks), and
# their checks between clk and axi_clk with axi_clk moved against clk
# (model-clock-band).

STA ?= sta
# LAYOUT picks the layout and its views
HANDOFF_REPORTS ?= $(call layout_dir,$(LAYOUT))/handoff/$(GRADE)
# Where the grade's hand-off SDCs and timing models are read from
HANDOFF_SDC_DIR ?= $(call grade_views,$(GRADE))
MODEL_DIR ?= $(call grade_views,$(GRADE))
# The hand-off SDC restates the block's constraints with arrivals written to
# 0.1 ps, so the two sessions differ by rounding alone
HANDOFF_TOLERANCE_PS := 2
# A timing model interpolates its tables at the port's driver and load
MODEL_TOLERANCE_PS := 10

CELL_LIB_slow := $(firstword $(SLOW_LIBS))
CELL_LIB_fast := $(firstword $(FAST_LIBS))

# axi_clk against clk in ns: the band at the clock sources that the block's
# constraints take, two offsets at the model's pins inside any band at the
# pins (in phase, and the outside divider's largest lag), and how far beyond
# each end of the model's band the checks must fail
CLOCK_BAND_SOURCE := -0.3 0.6
CLOCK_BAND_INSIDE := 0 0.45
CLOCK_BAND_STEP := 0.01
# The model's band against the band at the pins that sign-off covers: it may
# be narrower by its 0.1 ps rounding and by where each timer puts the delay of
# the wire behind a clock port (0.2 ps on release 2.1's layout), and wider
# only by the 0.01 ps to which the arrivals are read
CLOCK_BAND_WIDER_PS := 0.05
CLOCK_BAND_NARROWER_PS := 0.5

.PHONY: handoff-check model-trial model-slacks model-clock-band

# One line per mode and corner, each from sessions of its own
define slack_sessions
	@mkdir -p $(HANDOFF_REPORTS)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIBS)"; cell_lib=$(CELL_LIB_slow) ;; fast) libs="$(FAST_LIBS)"; cell_lib=$(CELL_LIB_fast) ;; esac; \
	    spef=$(VIEWS_DIR)/kpiv_$$corner.spef; \
	    handoff_sdc=$(HANDOFF_SDC_DIR)/kpiv_$${mode}_$$corner.sdc; \
	    reports=$(HANDOFF_REPORTS)/$(1)_$${mode}_$$corner; \
	    ( $(2) ) & \
	    ( $(3) ); wait; \
	    python3 scripts/compare_slacks.py $$reports.reference.txt $$reports.candidate.txt \
	        --tolerance-ps $(4) $(5) --label "$(1) $$mode $$corner" > $$reports.compare.txt || status=1; \
	    cat $$reports.compare.txt; \
	done; done; exit $$status
endef

handoff_reference = SLACK_SETTING=block SLACK_SDC=$(call grade_sdc,$(GRADE),$$mode) SLACK_LIBS="$$libs" SLACK_SPEF=$$spef \
    SLACK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SLACK_DEF=$(LAYOUT_BASE).def \
    $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/port_slacks.tcl > $$reports.reference.txt 2>&1
handoff_candidate = SLACK_SETTING=handoff SLACK_SDC=$$handoff_sdc SLACK_LIBS="$$libs" SLACK_SPEF=$$spef \
    SLACK_NETLIST=$(VIEWS_DIR)/kpiv.v $(STA) -no_init -no_splash -exit scripts/port_slacks.tcl > $$reports.candidate.txt 2>&1
model_reference = SLACK_SETTING=handoff SLACK_SDC=$$handoff_sdc SLACK_LIBS="$$libs" SLACK_SPEF=$$spef \
    SLACK_NETLIST=$(VIEWS_DIR)/kpiv.v $(STA) -no_init -no_splash -exit scripts/port_slacks.tcl > $$reports.reference.txt 2>&1
model_candidate = SLACK_SETTING=model SLACK_SDC=$$handoff_sdc SLACK_LIBS="$$cell_lib $(MODEL_DIR)/kpiv_$${mode}_$$corner.lib" \
    SLACK_NETLIST=$(HANDOFF_REPORTS)/kpiv_top.v $(STA) -no_init -no_splash -exit scripts/port_slacks.tcl > $$reports.candidate.txt 2>&1

handoff-check: $(VIEWS)
	$(call slack_sessions,handoff,$(handoff_reference),$(handoff_candidate),$(HANDOFF_TOLERANCE_PS))

model-trial: model-slacks model-clock-band

$(HANDOFF_REPORTS)/kpiv_top.v: $(VIEWS_DIR)/kpiv.v scripts/stand_in_top.py
	@mkdir -p $(@D)
	python3 scripts/stand_in_top.py $< $@

model-slacks: $(VIEWS) $(HANDOFF_REPORTS)/kpiv_top.v
	$(call slack_sessions,model,$(model_reference),$(model_candidate),$(MODEL_TOLERANCE_PS),--skip block)

# Two sessions per mode and corner: the clocks' arrivals after the ports'
# input drivers in the hand-off netlist, then the model at the stand-in top
# level, which passes only if its band matches the one at the pins that those
# arrivals give, every offset inside it meets both checks, and each offset
# just outside fails the check at that end
model-clock-band: $(VIEWS) $(HANDOFF_REPORTS)/kpiv_top.v
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIBS)"; cell_lib=$(CELL_LIB_slow) ;; fast) libs="$(FAST_LIBS)"; cell_lib=$(CELL_LIB_fast) ;; esac; \
	    report=$(HANDOFF_REPORTS)/band_$${mode}_$$corner.txt; \
	    ports=$(HANDOFF_REPORTS)/band_$${mode}_$$corner.ports.txt; \
	    PORTS_LABEL="$(GRADE) $$mode $$corner" PORTS_SDC=$(HANDOFF_SDC_DIR)/kpiv_$${mode}_$$corner.sdc PORTS_LIBS="$$libs" \
	        PORTS_NETLIST=$(VIEWS_DIR)/kpiv.v PORTS_SPEF=$(VIEWS_DIR)/kpiv_$$corner.spef \
	        $(STA) -no_init -no_splash -exit scripts/clock_ports.tcl > $$ports 2>&1; \
	    BAND_LABEL="$(GRADE) $$mode $$corner" BAND_SOURCE="$(CLOCK_BAND_SOURCE)" BAND_INSIDE="$(CLOCK_BAND_INSIDE)" \
	        BAND_STEP=$(CLOCK_BAND_STEP) BAND_WIDER_PS=$(CLOCK_BAND_WIDER_PS) BAND_NARROWER_PS=$(CLOCK_BAND_NARROWER_PS) \
	        BAND_PORTS=$$ports BAND_SDC=$(HANDOFF_SDC_DIR)/kpiv_$${mode}_$$corner.sdc BAND_LIBS=$$cell_lib \
	        BAND_MODEL=$(MODEL_DIR)/kpiv_$${mode}_$$corner.lib BAND_NETLIST=$(HANDOFF_REPORTS)/kpiv_top.v \
	        $(STA) -no_init -no_splash -exit scripts/clock_band.tcl > $$report 2>&1; \
	    grep '^band ' $$report; \
	    if grep -qx 'band: PASS' $$report; then echo "band $(GRADE) $$mode $$corner: PASS"; \
	    else status=1; grep -E '^Error' $$ports $$report; echo "band $(GRADE) $$mode $$corner: FAIL, see $$report"; fi; \
	done; done; exit $$status
