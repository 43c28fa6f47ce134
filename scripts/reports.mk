# Stall and broadcast paths, and core clock skew, of the routed block at both
# corners, on sign-off's extracted parasitics. Included after flow/flow.mk,
# which sets and exports the kit views.

# LAYOUT picks the layout and its sign-off run. Both grades read the
# parasitics of the 137.5 MHz configuration, which extracts the same layout.
TIMING_DEF ?= $(LAYOUT_BASE).def
SIGNOFF_DIR ?= build/signoff/$(layout_signoff_$(LAYOUT))
SLOW_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
FAST_SPEF ?= $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
REPORT_DIR ?= $(call layout_dir,$(LAYOUT))/reports/$(GRADE)
# The grade's SDCs for the reports
REPORT_SDCS = FLOW_SDC=$(call grade_sdc,$(GRADE),func) FLOW_SHIFT_SDC=$(call grade_sdc,$(GRADE),shift)
TIMING_CORNERS = slow_1p08V_125C=$(SLOW_SPEF) fast_1p32V_m40C=$(FAST_SPEF)

.PHONY: path-report clock-skew capture-report

# One session for each corner, both run before the result. A session passes
# only with a zero exit and its own pass line at the end of its log, and
# shows its log from the results' opening blank line on.
define corner_sessions
	@mkdir -p $(REPORT_DIR)
	@status=0; for entry in $(TIMING_CORNERS); do \
	    corner=$${entry%%=*}; \
	    log=$(REPORT_DIR)/$(1)_$$corner.log; \
	    CORNER=$$corner TIMING_DEF=$(TIMING_DEF) TIMING_SPEF=$${entry#*=} REPORT_DIR=$(REPORT_DIR) $(REPORT_SDCS) $(3) \
	        $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/$(1).tcl > $$log 2>&1; \
	    code=$$?; \
	    if grep -q '^$$' $$log; then sed -n '/^$$/,$$p' $$log; else tail -5 $$log; fi; \
	    if [ $$code -ne 0 ] || [ "$$(tail -1 $$log)" != "$(2) $$corner: PASS" ]; then \
	        echo "$(2) $$corner failed (exit $$code), see $$log"; status=1; \
	    fi; \
	done; exit $$status
endef

path-report:
	$(call corner_sessions,path_report,path report)

# SKEW_LIMIT tightens the specification's 0.6 ns
clock-skew:
	$(call corner_sessions,clock_skew,clock skew,$(if $(SKEW_LIMIT),SKEW_LIMIT=$(SKEW_LIMIT)))

# Capture and shift apart in the shift mode
capture-report:
	$(call corner_sessions,capture_report,capture report)

# Setup endpoints under CLASS_MARGIN at the slow corner, grouped by path
# class, under the grade's SDC
CLASS_MARGIN ?= 0.5

.PHONY: endpoint-classes
endpoint-classes:
	@mkdir -p $(REPORT_DIR)
	CORNER=slow_1p08V_125C TIMING_DEF=$(TIMING_DEF) TIMING_SPEF=$(SLOW_SPEF) CLASS_MARGIN=$(CLASS_MARGIN) $(REPORT_SDCS) \
	    $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit scripts/endpoint_classes.tcl \
	    > $(REPORT_DIR)/endpoints.txt 2>&1 \
	    || (tail -20 $(REPORT_DIR)/endpoints.txt; exit 1)
	python3 scripts/endpoint_classes.py $(REPORT_DIR)/endpoints.txt \
	    | tee $(REPORT_DIR)/classes.txt

