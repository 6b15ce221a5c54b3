# BACK-END SETTINGS
HOLD_MARGIN_PS ?= 8
ECO_HOLD_MARGIN_PS ?= 3
ECO_CLOCK_SLEW_PS ?= 56
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
CHECK_REPORTS := $(FLOW_BUILD)/checks
BACKEND_COMMON := $(SCRIPTS)/corners.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/layer_rc.tcl \
  sdc/func.sdc /opt/signoff/sdc.tcl

export HOLD_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_CLOCK_SLEW_PS FLOW_HOME PYTHON_EXE

.PHONY: cts grt drt route gds backend backend-checks netlist-sim scan-sim

cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
drt: $(FLOW_BUILD)/route.odb
route: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
backend: gds backend-checks netlist-sim scan-sim

# CLOCK TREE AND TIMING REPAIR
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/place.odb $(SCRIPTS)/cts.tcl $(SCRIPTS)/mirroring.tcl $(BACKEND_COMMON),$(HOLD_MARGIN_PS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call timed,$(RUN_OPENROAD) $(SCRIPTS)/cts.tcl -log $(LOGS)/cts.log > /dev/null)

# GLOBAL ROUTE
# The congestion map is drawn even when the overflow check fails, and the failure is kept.
$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/cts.odb $(SCRIPTS)/grt.tcl $(BACKEND_COMMON),$(HOLD_MARGIN_PS))

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.stamp
	@rm -f $(FLOW_BUILD)/grt.failed
	$(call timed,$(RUN_OPENROAD) $(SCRIPTS)/grt.tcl -log $(LOGS)/grt.log > /dev/null || touch $(FLOW_BUILD)/grt.failed)
	$(OPENROAD) -no_init -no_splash -exit -python $(SCRIPTS)/congestion_map.py \
	  --odb $(FLOW_BUILD)/grt.odb --png $(FLOW_BUILD)/grt_congestion.png --scale 2 > $(LOGS)/grt_image.log 2>&1
	@if [ -e $(FLOW_BUILD)/grt.failed ]; then echo "global route failed, see $(LOGS)/grt.log"; exit 1; fi

# DETAILED ROUTE
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/grt.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/grt.odb $(SCRIPTS)/drt.tcl $(SCRIPTS)/extract.tcl $(BACKEND_COMMON),)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp
	$(call timed,$(HEAVY_PREFIX) $(RUN_OPENROAD) $(SCRIPTS)/drt.tcl -log $(LOGS)/drt.log > /dev/null)

# ROUTED ECO
# Extracts the routed layout in a session of its own, repairs slew, hold and setup on it, and routes
# the block again in detail.
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/route.odb $(SCRIPTS)/eco.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/extract_spef.tcl $(BACKEND_COMMON),$(ECO_HOLD_MARGIN_PS) $(ECO_CLOCK_SLEW_PS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.stamp
	EXTRACT_DB=$(FLOW_BUILD)/route.odb EXTRACT_SPEF=$(FLOW_BUILD)/route.spef \
	  $(RUN_OPENROAD) $(SCRIPTS)/extract_spef.tcl -log $(LOGS)/route_extract.log > /dev/null
	$(call timed,$(HEAVY_PREFIX) $(RUN_OPENROAD) $(SCRIPTS)/eco.tcl -log $(LOGS)/eco.log > /dev/null)
	rm -f $(FLOW_BUILD)/route.spef

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# STREAM AND PICTURE
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(SCRIPTS)/gds.tcl $(SCRIPTS)/gds_outline.py
	$(call timed,tclsh $(SCRIPTS)/gds.tcl > $(LOGS)/gds.log 2>&1)

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.def $(SCRIPTS)/layout_image.py
	klayout -zz -r $(SCRIPTS)/layout_image.py -rd def=$(FLOW_BUILD)/final.def -rd png=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(LOGS)/final_image.log 2>&1

# SIGN-OFF SCRIPTS OF THE PROJECT
# Clock-pin slew at every corner and mode, the cell mix, the starting utilization over the L, and the
# margin left for the B0 ECO. Each writes its report under checks/ and fails on a missed target.
CLOCK_SLEW_LIMIT_PS ?= 100
HOLD_BUFFER_LIMIT_PCT ?= 6
SLVT_LIMIT_PCT ?= 28
START_UTILIZATION_LIMIT_PCT ?= 52
B0_HOLD_UNCERTAINTY_PS ?= 10
B0_SLEW_LIMIT_PS ?= 130
B0_TOUCH_LIMIT_PCT ?= 2
# Each check is a target of its own, so that `make -j N backend-checks` runs them side by side. A check
# leaves a .pass file only when it passes; backend-checks runs every one (make -k) and fails if any did.
CHECK_OPENROAD_1 = $(OPENROAD) -no_init -no_splash -exit -threads 1
CLOCK_CHECKS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(CHECK_REPORTS)/clock_tree_$(mode)_$(corner).pass))
B0_CHECKS := $(CHECK_REPORTS)/b0_margin_func.pass $(CHECK_REPORTS)/b0_margin_shift.pass
OWN_CHECKS := $(CLOCK_CHECKS) $(CHECK_REPORTS)/cell_mix.pass $(CHECK_REPORTS)/utilization.pass $(CHECK_REPORTS)/b0_count.pass
CHECK_JOBS ?= 8

backend-checks: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/floorplan.odb
	@mkdir -p $(CHECK_REPORTS)
	@rm -f $(OWN_CHECKS) $(B0_CHECKS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) own-checks

.PHONY: own-checks
own-checks: $(OWN_CHECKS)

$(CHECK_REPORTS)/clock_tree_%.pass: $(FLOW_BUILD)/final.odb
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$< CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	CHECK_REPORT=$(CHECK_REPORTS)/clock_tree_$*.txt \
	  $(CHECK_OPENROAD_1) flow/checks/clock_tree.tcl > $(CHECK_REPORTS)/clock_tree_$*.log 2>&1 \
	  && { echo "PASS clock tree $$mode $$corner"; touch $@; } || { echo "FAIL clock tree $$mode $$corner"; exit 1; }

$(CHECK_REPORTS)/cell_mix.pass: $(FLOW_BUILD)/final.odb
	@CHECK_DB=$< CHECK_REPORT=$(CHECK_REPORTS)/cell_mix.txt \
	HOLD_BUFFER_LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_OPENROAD_1) flow/checks/cell_mix.tcl > $(CHECK_REPORTS)/cell_mix.log 2>&1 \
	  && { echo "PASS cell mix"; touch $@; } || { echo "FAIL cell mix"; exit 1; }

$(CHECK_REPORTS)/utilization.pass: $(FLOW_BUILD)/floorplan.odb
	@CHECK_DB=$< CHECK_REPORT=$(CHECK_REPORTS)/utilization.txt \
	START_UTILIZATION_LIMIT_PCT=$(START_UTILIZATION_LIMIT_PCT) \
	  $(CHECK_OPENROAD_1) flow/checks/utilization.tcl > $(CHECK_REPORTS)/utilization.log 2>&1 \
	  && { echo "PASS starting utilization"; touch $@; } || { echo "FAIL starting utilization"; exit 1; }

$(CHECK_REPORTS)/b0_margin_%.pass: $(FLOW_BUILD)/final.odb
	@CHECK_MODE=$* CHECK_DB=$< CHECK_REPORT=$(CHECK_REPORTS)/b0_margin_$*.txt \
	CHECK_TOUCH_LIST=$(CHECK_REPORTS)/b0_touch_$*.txt \
	B0_HOLD_UNCERTAINTY_PS=$(B0_HOLD_UNCERTAINTY_PS) B0_SLEW_LIMIT_PS=$(B0_SLEW_LIMIT_PS) \
	  $(CHECK_OPENROAD_1) flow/checks/b0_margin.tcl > $(CHECK_REPORTS)/b0_margin_$*.log 2>&1 \
	  && touch $@ || { echo "FAIL B0 margin $*"; exit 1; }

$(CHECK_REPORTS)/b0_count.pass: $(B0_CHECKS)
	@$(PYTHON) flow/checks/b0_count.py --limit-pct $(B0_TOUCH_LIMIT_PCT) \
	  $(CHECK_REPORTS)/b0_touch_func.txt $(CHECK_REPORTS)/b0_touch_shift.txt \
	  && { echo "PASS B0 margin"; touch $@; } || { echo "FAIL B0 margin"; exit 1; }

# NETLIST SIMULATIONS
netlist-sim: $(FLOW_BUILD)/final.v
	$(PYTHON) flow/checks/netlist_sim.py reset --netlist $< --work $(FLOW_BUILD)/sim

scan-sim: $(FLOW_BUILD)/final.v
	$(PYTHON) flow/checks/netlist_sim.py scan --netlist $< --work $(FLOW_BUILD)/sim \
	  --chains $(FLOW_BUILD)/reports/scan_chains.txt
