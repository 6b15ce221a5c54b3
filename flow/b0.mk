# REVISION B0 SETTINGS
# B0 is an ECO on A0's final database, built into a folder of its own.
B0_BUILD ?= build/b0
B0_START ?= $(FLOW_BUILD)
B0_HOLD_MARGIN_PS ?= 3
B0_SETUP_MARGIN_PS ?= 5
B0_SLEW_MARGIN_PCT ?= 10
B0_ROUTE_ATTEMPTS ?= 5
B0_FREE_UM ?= 0
B0_DRT_END_ITER ?= 12
B0_HOLD_BUFFER_LIMIT_PCT ?= 8
B0_LOGS := $(B0_BUILD)/logs
B0_REPORTS := $(B0_BUILD)/reports
B0_CHECK_REPORTS := $(B0_BUILD)/checks
B0_COMMON := $(SCRIPTS)/b0_summary.tcl $(SCRIPTS)/b0_layout.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/checks.tcl $(SCRIPTS)/report.tcl \
  $(SCRIPTS)/extract.tcl $(SCRIPTS)/extract_spef.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/layer_rc.tcl \
  sdc/func_b0.sdc sdc/func.sdc /opt/signoff/sdc.tcl

export B0_BUILD B0_HOLD_MARGIN_PS B0_SETUP_MARGIN_PS B0_SLEW_MARGIN_PCT B0_FREE_UM B0_DRT_END_ITER

.PHONY: b0 b0-checks b0-own-checks b0-netlist-sim b0-scan-sim

b0: $(B0_BUILD)/final.gds $(B0_BUILD)/final.png

define b0_timed
	@start=$$(date +%s); $(1); echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(B0_LOGS)/run_times.txt
endef

# ECO
# A0 is extracted on sign-off's terms in a session of its own. The ECO repairs slew, hold and setup
# on those parasitics and places the changed cells, then the router routes only the nets that lost
# their wires, in a session that reads the layout from DEF. A route that stops on DRT-1231, or leaves
# markers on kept nets, names them, and the next attempt routes those nets too. The routed nets'
# wires are then spliced into the input DEF, whose other nets keep A0's wires, and the router's rule
# check runs on the spliced layout; the kept nets in its markers are routed too on the next attempt.
# A last session fills, connects and writes B0's database from the spliced layout.
$(B0_BUILD)/eco.stamp: $(B0_START)/final.odb FORCE
	@mkdir -p $(B0_LOGS) $(B0_REPORTS)
	$(call content_stamp,$(B0_START)/final.odb $(SCRIPTS)/b0_eco.tcl $(SCRIPTS)/spef_subset.py $(SCRIPTS)/b0_route_prep.tcl $(SCRIPTS)/b0_route.tcl $(SCRIPTS)/def_patches.py $(SCRIPTS)/def_splice.py $(SCRIPTS)/b0_drc.tcl $(SCRIPTS)/b0_finish.tcl $(B0_COMMON),$(B0_HOLD_MARGIN_PS) $(B0_SETUP_MARGIN_PS) $(B0_SLEW_MARGIN_PCT) $(B0_FREE_UM) $(B0_DRT_END_ITER))

$(B0_BUILD)/final.odb: $(B0_BUILD)/eco.stamp
	EXTRACT_DB=$(B0_START)/final.odb EXTRACT_SPEF=$(B0_BUILD)/a0.spef \
	  $(RUN_OPENROAD) $(SCRIPTS)/extract_spef.tcl -log $(B0_LOGS)/a0_extract.log > /dev/null
	$(call b0_timed,B0_START_DB=$(B0_START)/final.odb $(RUN_OPENROAD) $(SCRIPTS)/b0_eco.tcl -log $(B0_LOGS)/b0_eco.log > /dev/null)
	rm -f $(B0_REPORTS)/drt_access_pins.txt $(B0_REPORTS)/drt_marker_nets.txt
	@start=$$(date +%s); routed=0; \
	for attempt in $$(seq $(B0_ROUTE_ATTEMPTS)); do \
	  echo "B0 detailed route, attempt $$attempt"; \
	  $(RUN_OPENROAD) $(SCRIPTS)/b0_route_prep.tcl -log $(B0_LOGS)/b0_route_prep_$$attempt.log > /dev/null || break; \
	  $(PYTHON) $(SCRIPTS)/def_patches.py --def $(B0_BUILD)/route_in.def --out $(B0_BUILD)/route_patches.txt || break; \
	  if $(HEAVY_PREFIX) $(RUN_OPENROAD) $(SCRIPTS)/b0_route.tcl -log $(B0_LOGS)/b0_route_$$attempt.log \
	    > $(B0_LOGS)/b0_route_$$attempt.out 2>&1; then \
	    $(PYTHON) $(SCRIPTS)/def_splice.py --base $(B0_BUILD)/route_in.def --routed $(B0_BUILD)/route_out.def \
	      --nets $(B0_REPORTS)/route_nets.txt --out $(B0_BUILD)/route_spliced.def | tee $(B0_LOGS)/def_splice_$$attempt.log || break; \
	    if $(HEAVY_PREFIX) $(RUN_OPENROAD) $(SCRIPTS)/b0_drc.tcl -log $(B0_LOGS)/b0_drc_$$attempt.log \
	      > $(B0_LOGS)/b0_drc_$$attempt.out 2>&1; then \
	      routed=1; break; \
	    fi; \
	    cp $(B0_REPORTS)/b0_drc.rpt $(B0_REPORTS)/b0_drc_$$attempt.rpt; \
	    grep -q 'noted for the next attempt' $(B0_LOGS)/b0_drc_$$attempt.out || break; \
	    continue; \
	  fi; \
	  grep -q 'DRT-1231\|noted for the next attempt' $(B0_LOGS)/b0_route_$$attempt.out || break; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(B0_LOGS)/b0_route_$$attempt.log \
	    >> $(B0_REPORTS)/drt_access_pins.txt; \
	done; \
	echo "b0 route $$(( $$(date +%s) - start )) s" >> $(B0_LOGS)/run_times.txt; \
	test $$routed = 1
	$(call b0_timed,$(RUN_OPENROAD) $(SCRIPTS)/b0_finish.tcl -log $(B0_LOGS)/b0_finish.log > /dev/null)
	rm -f $(B0_BUILD)/a0.spef $(B0_BUILD)/route_in.def $(B0_BUILD)/route_in.guide $(B0_BUILD)/route_out.def \
	  $(B0_BUILD)/route_spliced.def $(B0_BUILD)/route_patches.txt

$(B0_BUILD)/final.def $(B0_BUILD)/final.v: $(B0_BUILD)/final.odb ;

# STREAM AND PICTURE
$(B0_BUILD)/final.gds: $(B0_BUILD)/final.def $(SCRIPTS)/gds.tcl $(SCRIPTS)/gds_outline.py
	FLOW_BUILD=$(B0_BUILD) tclsh $(SCRIPTS)/gds.tcl > $(B0_LOGS)/gds.log 2>&1

$(B0_BUILD)/final.png: $(B0_BUILD)/final.def $(SCRIPTS)/layout_image.py
	klayout -zz -r $(SCRIPTS)/layout_image.py -rd def=$(B0_BUILD)/final.def -rd png=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(B0_LOGS)/final_image.log 2>&1

# SIGN-OFF SCRIPTS OF THE PROJECT ON B0
# The A0 scripts on B0's database and constraints, the count of touched instances against A0, and
# the SRAM placement and clock tree against A0.
B0_CLOCK_CHECKS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(B0_CHECK_REPORTS)/clock_tree_$(mode)_$(corner).pass))
B0_MARGIN_CHECKS := $(B0_CHECK_REPORTS)/b0_margin_func.pass $(B0_CHECK_REPORTS)/b0_margin_shift.pass
B0_OWN_CHECKS := $(B0_CLOCK_CHECKS) $(B0_CHECK_REPORTS)/cell_mix.pass $(B0_CHECK_REPORTS)/hold_buffers.pass \
  $(B0_CHECK_REPORTS)/b0_count.pass $(B0_CHECK_REPORTS)/touched.pass $(B0_CHECK_REPORTS)/frozen.pass

b0-checks: $(B0_BUILD)/final.odb $(B0_BUILD)/final.v
	@mkdir -p $(B0_CHECK_REPORTS)
	@rm -f $(B0_OWN_CHECKS) $(B0_MARGIN_CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) b0-own-checks || status=1; \
	$(MAKE) --no-print-directory b0-netlist-sim || status=1; \
	$(MAKE) --no-print-directory b0-scan-sim || status=1; \
	exit $$status

b0-own-checks: $(B0_OWN_CHECKS)

$(B0_CHECK_REPORTS)/clock_tree_%.pass: $(B0_BUILD)/final.odb
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CHECK_MODE=$${mode}_b0 CHECK_CORNER=$$corner CHECK_DB=$< CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	CHECK_REPORT=$(B0_CHECK_REPORTS)/clock_tree_$*.txt \
	  $(CHECK_OPENROAD_1) flow/checks/clock_tree.tcl > $(B0_CHECK_REPORTS)/clock_tree_$*.log 2>&1 \
	  && { echo "PASS B0 clock tree $$mode $$corner"; touch $@; } || { echo "FAIL B0 clock tree $$mode $$corner"; exit 1; }

$(B0_CHECK_REPORTS)/cell_mix.pass: $(B0_BUILD)/final.odb
	@CHECK_DB=$< CHECK_REPORT=$(B0_CHECK_REPORTS)/cell_mix.txt \
	HOLD_BUFFER_LIMIT_PCT=$(B0_HOLD_BUFFER_LIMIT_PCT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_OPENROAD_1) flow/checks/cell_mix.tcl > $(B0_CHECK_REPORTS)/cell_mix.log 2>&1 \
	  && { echo "PASS B0 cell mix"; touch $@; } || { echo "FAIL B0 cell mix"; exit 1; }

# Where the hold buffers landed, by region of the L and by the endpoints that they serve.
$(B0_CHECK_REPORTS)/hold_buffers.pass: $(B0_BUILD)/final.def
	@$(PYTHON) flow/checks/hold_buffers.py --def $< --report $(B0_CHECK_REPORTS)/hold_buffers.txt \
	  > $(B0_CHECK_REPORTS)/hold_buffers.log 2>&1 \
	  && { echo "PASS B0 hold buffers by region"; touch $@; } || { echo "FAIL B0 hold buffers by region"; exit 1; }

# A0's margin check on B0 must find nothing left to fix: no hold endpoint short with 10 ps of
# uncertainty and no signal net over 130 ps.
$(B0_CHECK_REPORTS)/b0_margin_%.pass: $(B0_BUILD)/final.odb
	@CHECK_MODE=$* CHECK_DB=$< CHECK_REPORT=$(B0_CHECK_REPORTS)/b0_margin_$*.txt \
	CHECK_TOUCH_LIST=$(B0_CHECK_REPORTS)/b0_touch_$*.txt \
	B0_HOLD_UNCERTAINTY_PS=$(B0_HOLD_UNCERTAINTY_PS) B0_SLEW_LIMIT_PS=$(B0_SLEW_LIMIT_PS) \
	  $(CHECK_OPENROAD_1) flow/checks/b0_margin.tcl > $(B0_CHECK_REPORTS)/b0_margin_$*.log 2>&1 \
	  && touch $@ || { echo "FAIL B0 margin on B0 $*"; exit 1; }

$(B0_CHECK_REPORTS)/b0_count.pass: $(B0_MARGIN_CHECKS)
	@$(PYTHON) flow/checks/b0_count.py --limit-pct 0 \
	  $(B0_CHECK_REPORTS)/b0_touch_func.txt $(B0_CHECK_REPORTS)/b0_touch_shift.txt \
	  && { echo "PASS B0 margin on B0, nothing left"; touch $@; } || { echo "FAIL B0 margin on B0"; exit 1; }

$(B0_CHECK_REPORTS)/touched.pass: $(B0_BUILD)/final.def
	@$(PYTHON) flow/checks/b0_compare.py touched --a0 $(B0_START)/final.def --b0 $< \
	  --limit-pct $(B0_TOUCH_LIMIT_PCT) --report $(B0_CHECK_REPORTS)/touched.txt \
	  && { echo "PASS B0 touched instances"; touch $@; } || { echo "FAIL B0 touched instances"; exit 1; }

$(B0_CHECK_REPORTS)/frozen.pass: $(B0_BUILD)/final.def
	@$(PYTHON) flow/checks/b0_compare.py frozen --a0 $(B0_START)/final.def --b0 $< \
	  --report $(B0_CHECK_REPORTS)/frozen.txt \
	  && { echo "PASS B0 SRAM placement and clock tree"; touch $@; } || { echo "FAIL B0 SRAM placement and clock tree"; exit 1; }

# NETLIST SIMULATIONS
# The chains are A0's, since the ECO adds no flop and stitches nothing.
b0-netlist-sim: $(B0_BUILD)/final.v
	$(PYTHON) flow/checks/netlist_sim.py reset --netlist $< --work $(B0_BUILD)/sim

b0-scan-sim: $(B0_BUILD)/final.v
	$(PYTHON) flow/checks/netlist_sim.py scan --netlist $< --work $(B0_BUILD)/sim \
	  --chains $(B0_START)/reports/scan_chains.txt

# SIGN-OFF OF B0
.PHONY: signoff-b0
signoff-b0: b0
	@status=0; \
	$(HEAVY_PREFIX) $(MAKE) --no-print-directory b0-checks || status=1; \
	$(HEAVY_PREFIX) signoff run signoff/taipan_tex_b0.toml -j $(THREADS) -D a0=$(B0_START) -D b0=$(B0_BUILD) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
