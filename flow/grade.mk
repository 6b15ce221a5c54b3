# SPEED GRADE 1200
# taipan_tex_1200 is the same RTL closed at 833 ps under the B0 rules, built into a folder of its
# own. Synthesis, floorplan and power grid are A0's scripts at the grade's period, run by a make of
# their own with FLOW_BUILD pointed at the grade's folder. The later stages are the grade's scripts.
GRADE_BUILD ?= build/g1200
GRADE_PERIOD_PS ?= 833
GRADE_SCRIPTS := flow/grade
GRADE_HOLD_MARGIN_PS ?= 8
GRADE_GATE_FANOUT ?= 24
GRADE_ECO_HOLD_MARGIN_PS ?= 3
GRADE_SLVT_MARGIN_PS ?= 25
GRADE_SLVT_MAX_PCT ?= 20
GRADE_INPUT_LATE_PS ?= 0
GRADE_REPLAY_EARLY_PS ?= 15
export GRADE_GATE_FANOUT GRADE_SLVT_MARGIN_PS GRADE_SLVT_MAX_PCT GRADE_INPUT_LATE_PS GRADE_REPLAY_EARLY_PS
GRADE_COMMON := $(GRADE_SCRIPTS)/vt.tcl sdc/func_1200.sdc /opt/signoff/sdc.tcl $(OPENROAD_COMMON)

.PHONY: grade-synth grade-pdn grade-place grade-cts grade-grt grade-route grade-gds grade-checks grade-own-checks \
  grade-netlist-sim grade-scan-sim signoff-1200

grade-place: $(GRADE_BUILD)/place.odb
grade-cts: $(GRADE_BUILD)/cts.odb
grade-grt: $(GRADE_BUILD)/grt.odb
grade-route: $(GRADE_BUILD)/final.odb
grade-gds: $(GRADE_BUILD)/final.gds $(GRADE_BUILD)/final.png

grade-synth:
	@$(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) $(GRADE_BUILD)/synth.v

grade-pdn:
	@$(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) $(GRADE_BUILD)/pdn.odb

ifneq ($(FLOW_BUILD),$(GRADE_BUILD))
$(GRADE_BUILD)/%: FLOW_BUILD = $(GRADE_BUILD)
$(GRADE_BUILD)/%: LOGS = $(GRADE_BUILD)/logs
$(GRADE_BUILD)/%: CHECK_REPORTS = $(GRADE_BUILD)/checks
$(GRADE_BUILD)/%: HOLD_MARGIN_PS = $(GRADE_HOLD_MARGIN_PS)

# GLOBAL PLACEMENT AND SCAN STITCHING
$(GRADE_BUILD)/global_place.stamp: grade-pdn FORCE
	$(call content_stamp,$(GRADE_BUILD)/pdn.odb $(GRADE_SCRIPTS)/global_place.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/checks.tcl $(GRADE_COMMON),$(PLACE_DENSITY) $(SCAN_CHAINS))

$(GRADE_BUILD)/global_place.odb: $(GRADE_BUILD)/global_place.stamp
	$(call timed,$(RUN_OPENROAD) $(GRADE_SCRIPTS)/global_place.tcl -log $(LOGS)/global_place.log > $(LOGS)/global_place.out 2>&1)

# REPAIR AND DETAILED PLACEMENT
$(GRADE_BUILD)/place.stamp: $(GRADE_BUILD)/global_place.odb FORCE
	$(call content_stamp,$(GRADE_BUILD)/global_place.odb $(GRADE_SCRIPTS)/place.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/mirroring.tcl $(SCRIPTS)/layout_image.py $(GRADE_COMMON),)

$(GRADE_BUILD)/place.odb: $(GRADE_BUILD)/place.stamp
	$(call timed,$(RUN_OPENROAD) $(GRADE_SCRIPTS)/place.tcl -log $(LOGS)/place.log > $(LOGS)/place.out 2>&1)
	klayout -zz -r $(SCRIPTS)/layout_image.py -rd def=$(GRADE_BUILD)/place.def -rd png=$(GRADE_BUILD)/place.png \
	  -rd platform=$(PLATFORM_DIR) > $(LOGS)/place_image.log 2>&1

# CLOCK TREE AND TIMING REPAIR
$(GRADE_BUILD)/cts.stamp: $(GRADE_BUILD)/place.odb FORCE
	$(call content_stamp,$(GRADE_BUILD)/place.odb $(GRADE_SCRIPTS)/cts.tcl $(GRADE_SCRIPTS)/slvt_swap.tcl $(GRADE_SCRIPTS)/scan_restitch.tcl $(SCRIPTS)/mirroring.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/report.tcl $(GRADE_COMMON),$(GRADE_HOLD_MARGIN_PS) $(GRADE_GATE_FANOUT) $(GRADE_SLVT_MARGIN_PS) $(GRADE_SLVT_MAX_PCT) $(GRADE_INPUT_LATE_PS) $(GRADE_REPLAY_EARLY_PS))

$(GRADE_BUILD)/cts.odb: $(GRADE_BUILD)/cts.stamp
	$(call timed,$(RUN_OPENROAD) $(GRADE_SCRIPTS)/cts.tcl -log $(LOGS)/cts.log > $(LOGS)/cts.out 2>&1)

# GLOBAL ROUTE
$(GRADE_BUILD)/grt.stamp: $(GRADE_BUILD)/cts.odb FORCE
	$(call content_stamp,$(GRADE_BUILD)/cts.odb $(GRADE_SCRIPTS)/grt.tcl $(GRADE_SCRIPTS)/slvt_swap.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/report.tcl $(GRADE_COMMON),$(GRADE_HOLD_MARGIN_PS) $(GRADE_SLVT_MARGIN_PS) $(GRADE_SLVT_MAX_PCT))

$(GRADE_BUILD)/grt.odb: $(GRADE_BUILD)/grt.stamp
	@rm -f $(GRADE_BUILD)/grt.failed
	$(call timed,$(RUN_OPENROAD) $(GRADE_SCRIPTS)/grt.tcl -log $(LOGS)/grt.log > $(LOGS)/grt.out 2>&1 || touch $(GRADE_BUILD)/grt.failed)
	$(OPENROAD) -no_init -no_splash -exit -python $(SCRIPTS)/congestion_map.py \
	  --odb $(GRADE_BUILD)/grt.odb --png $(GRADE_BUILD)/grt_congestion.png --scale 2 > $(LOGS)/grt_image.log 2>&1
	@if [ -e $(GRADE_BUILD)/grt.failed ]; then echo "global route failed, see $(LOGS)/grt.log"; exit 1; fi

# DETAILED ROUTE
$(GRADE_BUILD)/route.stamp: $(GRADE_BUILD)/grt.odb FORCE
	$(call content_stamp,$(GRADE_BUILD)/grt.odb $(GRADE_SCRIPTS)/drt.tcl $(GRADE_SCRIPTS)/fillers.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/report.tcl $(GRADE_COMMON),)

$(GRADE_BUILD)/route.odb: $(GRADE_BUILD)/route.stamp
	$(call timed,$(HEAVY_PREFIX) $(RUN_OPENROAD) $(GRADE_SCRIPTS)/drt.tcl -log $(LOGS)/drt.log > $(LOGS)/drt.out 2>&1)

# ROUTED ECO
# As A0's, but the constraints are read after the parasitics. With more than one attempt, the first
# lays only the nets that the edits touched; an attempt that the router stops with DRT-1231, or ends
# with violations, names pins and nets that the next attempt lays as well; the last attempt routes
# every net again, as A0's ECO does. One attempt is the default: in run 19 the touched-net attempts
# took as long as a full route and stopped on DRT-1231 at a kept net's pin.
GRADE_ECO_ROUTE_ATTEMPTS ?= 1
$(GRADE_BUILD)/eco.stamp: $(GRADE_BUILD)/route.odb FORCE
	$(call content_stamp,$(GRADE_BUILD)/route.odb $(GRADE_SCRIPTS)/eco.tcl $(SCRIPTS)/spef_subset.py $(GRADE_SCRIPTS)/eco_route.tcl $(GRADE_SCRIPTS)/eco_report.tcl $(GRADE_SCRIPTS)/fillers.tcl $(GRADE_SCRIPTS)/slvt_swap.tcl $(GRADE_SCRIPTS)/size_setup.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/extract_spef.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/report.tcl $(GRADE_COMMON),$(GRADE_ECO_HOLD_MARGIN_PS) $(ECO_CLOCK_SLEW_PS) $(GRADE_ECO_ROUTE_ATTEMPTS))

$(GRADE_BUILD)/final.odb: $(GRADE_BUILD)/eco.stamp
	EXTRACT_DB=$(GRADE_BUILD)/route.odb EXTRACT_SPEF=$(GRADE_BUILD)/route.spef \
	  $(RUN_OPENROAD) $(SCRIPTS)/extract_spef.tcl -log $(LOGS)/route_extract.log > $(LOGS)/route_extract.out 2>&1
	$(call timed,ECO_HOLD_MARGIN_PS=$(GRADE_ECO_HOLD_MARGIN_PS) $(HEAVY_PREFIX) $(RUN_OPENROAD) $(GRADE_SCRIPTS)/eco.tcl -log $(LOGS)/eco.log > $(LOGS)/eco.out 2>&1)
	rm -f $(GRADE_BUILD)/route.spef $(GRADE_BUILD)/reports/eco_route_pins.txt $(GRADE_BUILD)/reports/eco_route_nets.txt \
	  $(GRADE_BUILD)/reports/eco_drt_violations*.rpt
	@touch $(GRADE_BUILD)/reports/eco_route_pins.txt $(GRADE_BUILD)/reports/eco_route_nets.txt
	@start=$$(date +%s); routed=0; mode=touched; \
	for attempt in $$(seq $(GRADE_ECO_ROUTE_ATTEMPTS)); do \
	  if [ $$attempt -eq $(GRADE_ECO_ROUTE_ATTEMPTS) ]; then mode=full; fi; \
	  echo "grade ECO route, attempt $$attempt: $$mode"; \
	  if GRADE_ECO_ROUTE=$$mode $(HEAVY_PREFIX) $(RUN_OPENROAD) $(GRADE_SCRIPTS)/eco_route.tcl \
	    -log $(LOGS)/eco_route_$$attempt.log > $(LOGS)/eco_route_$$attempt.out 2>&1; then \
	    routed=1; echo "grade ECO route, attempt $$attempt: routed"; break; \
	  fi; \
	  echo "grade ECO route, attempt $$attempt failed: $$(grep -m1 -o 'ERROR.*' $(LOGS)/eco_route_$$attempt.log || echo 'no error line')"; \
	  if [ $$mode = full ]; then break; fi; \
	  named=$$(cat $(GRADE_BUILD)/reports/eco_route_pins.txt $(GRADE_BUILD)/reports/eco_route_nets.txt | wc -l); \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOGS)/eco_route_$$attempt.log \
	    >> $(GRADE_BUILD)/reports/eco_route_pins.txt; \
	  if [ -e $(GRADE_BUILD)/reports/eco_drt_violations.rpt ]; then \
	    sed -n 's/^ *srcs: *//p' $(GRADE_BUILD)/reports/eco_drt_violations.rpt | tr ' ' '\n' | sed -n 's/^net://p' \
	      | sort -u >> $(GRADE_BUILD)/reports/eco_route_nets.txt; \
	    mv $(GRADE_BUILD)/reports/eco_drt_violations.rpt $(GRADE_BUILD)/reports/eco_drt_violations_$$attempt.rpt; \
	  fi; \
	  if [ $$(cat $(GRADE_BUILD)/reports/eco_route_pins.txt $(GRADE_BUILD)/reports/eco_route_nets.txt | wc -l) -eq $$named ]; then \
	    echo "grade ECO route, attempt $$attempt named no pin or net: the next attempt routes every net"; mode=full; \
	  fi; \
	done; \
	echo "eco_route $$(( $$(date +%s) - start )) s" >> $(LOGS)/run_times.txt; \
	test $$routed = 1
	rm -f $(GRADE_BUILD)/eco_placed.odb

$(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.v: $(GRADE_BUILD)/final.odb ;

# STREAM AND PICTURE
$(GRADE_BUILD)/final.gds: $(GRADE_BUILD)/final.def $(GRADE_SCRIPTS)/gds.tcl $(SCRIPTS)/gds_outline.py
	$(call timed,tclsh $(GRADE_SCRIPTS)/gds.tcl > $(LOGS)/gds.log 2>&1)

$(GRADE_BUILD)/final.png: $(GRADE_BUILD)/final.def $(SCRIPTS)/layout_image.py
	klayout -zz -r $(SCRIPTS)/layout_image.py -rd def=$(GRADE_BUILD)/final.def -rd png=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(LOGS)/final_image.log 2>&1
endif

# SIGN-OFF SCRIPTS OF THE PROJECT ON THE GRADE
# A0's scripts on the grade's database and constraints, with the SLVT views read beside the LVT ones.
GRADE_CHECK_REPORTS := $(GRADE_BUILD)/checks
ifneq ($(FLOW_BUILD),$(GRADE_BUILD))
GRADE_CLOCK_CHECKS := $(foreach mode,func_1200 shift_b0,$(foreach corner,SS TT FF,$(GRADE_CHECK_REPORTS)/clock_tree_$(mode)_$(corner).pass))
GRADE_OWN_CHECKS := $(GRADE_CLOCK_CHECKS) $(GRADE_CHECK_REPORTS)/cell_mix.pass $(GRADE_CHECK_REPORTS)/utilization.pass \
  $(GRADE_CHECK_REPORTS)/hold_buffers.pass $(GRADE_CHECK_REPORTS)/slvt_cells.pass

grade-checks: $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.v
	@mkdir -p $(GRADE_CHECK_REPORTS)
	@rm -f $(GRADE_OWN_CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-netlist-sim || status=1; \
	$(MAKE) --no-print-directory grade-scan-sim || status=1; \
	exit $$status

grade-own-checks: $(GRADE_OWN_CHECKS)

$(GRADE_CHECK_REPORTS)/clock_tree_%.pass: $(GRADE_BUILD)/final.odb
	@corner=$$(echo $* | sed 's/.*_//'); mode=$$(echo $* | sed 's/_[A-Z]*$$//'); \
	CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$< CHECK_SLVT=1 CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	CHECK_REPORT=$(GRADE_CHECK_REPORTS)/clock_tree_$*.txt \
	  $(CHECK_OPENROAD_1) flow/checks/clock_tree.tcl > $(GRADE_CHECK_REPORTS)/clock_tree_$*.log 2>&1 \
	  && { echo "PASS grade clock tree $$mode $$corner"; touch $@; } || { echo "FAIL grade clock tree $$mode $$corner"; exit 1; }

$(GRADE_CHECK_REPORTS)/cell_mix.pass: $(GRADE_BUILD)/final.odb
	@CHECK_DB=$< CHECK_REPORT=$(GRADE_CHECK_REPORTS)/cell_mix.txt \
	HOLD_BUFFER_LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_OPENROAD_1) flow/checks/cell_mix.tcl > $(GRADE_CHECK_REPORTS)/cell_mix.log 2>&1 \
	  && { echo "PASS grade cell mix"; touch $@; } || { echo "FAIL grade cell mix"; exit 1; }

$(GRADE_CHECK_REPORTS)/utilization.pass: $(GRADE_BUILD)/floorplan.odb
	@CHECK_DB=$< CHECK_REPORT=$(GRADE_CHECK_REPORTS)/utilization.txt \
	START_UTILIZATION_LIMIT_PCT=$(START_UTILIZATION_LIMIT_PCT) \
	  $(CHECK_OPENROAD_1) flow/checks/utilization.tcl > $(GRADE_CHECK_REPORTS)/utilization.log 2>&1 \
	  && { echo "PASS grade starting utilization"; touch $@; } || { echo "FAIL grade starting utilization"; exit 1; }

$(GRADE_CHECK_REPORTS)/hold_buffers.pass: $(GRADE_BUILD)/final.def
	@$(PYTHON) flow/checks/hold_buffers.py --def $< --report $(GRADE_CHECK_REPORTS)/hold_buffers.txt \
	  > $(GRADE_CHECK_REPORTS)/hold_buffers.log 2>&1 \
	  && { echo "PASS grade hold buffers by region"; touch $@; } || { echo "FAIL grade hold buffers by region"; exit 1; }

# Where the SLVT cells landed, by region of the L and by cell family.
$(GRADE_CHECK_REPORTS)/slvt_cells.pass: $(GRADE_BUILD)/final.def
	@$(PYTHON) flow/checks/slvt_cells.py --def $< --report $(GRADE_CHECK_REPORTS)/slvt_cells.txt \
	  > $(GRADE_CHECK_REPORTS)/slvt_cells.log 2>&1 \
	  && { echo "PASS grade SLVT cells by region"; touch $@; } || { echo "FAIL grade SLVT cells by region"; exit 1; }

grade-netlist-sim: $(GRADE_BUILD)/final.v
	$(PYTHON) flow/checks/netlist_sim.py reset --netlist $< --work $(GRADE_BUILD)/sim

grade-scan-sim: $(GRADE_BUILD)/final.v
	$(PYTHON) flow/checks/netlist_sim.py scan --netlist $< --work $(GRADE_BUILD)/sim \
	  --chains $(GRADE_BUILD)/reports/scan_chains.txt

endif

# SIGN-OFF OF THE GRADE
signoff-1200: grade-gds
	@status=0; \
	$(HEAVY_PREFIX) $(MAKE) --no-print-directory grade-checks || status=1; \
	$(HEAVY_PREFIX) signoff run signoff/taipan_tex_1200.toml -j $(THREADS) -D flow=$(GRADE_BUILD) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
