# RUN RECORDS
# Excerpts and summaries for runs/, read from a finished sign-off run. SIGNOFF_NAME picks the run,
# for example SIGNOFF_NAME=taipan_tex-b0 for revision B0.
SIGNOFF_NAME ?= $(TOP)
SIGNOFF_RUN ?= build/signoff/$(SIGNOFF_NAME)
RECORD_REPORTS := $(FLOW_BUILD)/reports
SUMMARY_DIR ?= $(RECORD_REPORTS)/summary_$(SIGNOFF_NAME)
SUMMARY_LABEL ?=

.PHONY: worst-paths signoff-summary

# WORST PATHS
# The sign-off writes the five worst paths of every path group for each mode and corner, so the five
# worst of a mode are among them and no timing session of our own is needed.
WORST_PATH_REPORTS = $(foreach mode,func shift,$(SIGNOFF_RUN)/timing/$(mode)/SS/setup.rpt $(SIGNOFF_RUN)/timing/$(mode)/FF/hold.rpt)

worst-paths: $(RECORD_REPORTS)/worst_paths_func.txt $(RECORD_REPORTS)/worst_paths_shift.txt

$(RECORD_REPORTS)/worst_paths.stamp: FORCE
	$(call content_stamp,$(WORST_PATH_REPORTS) $(SCRIPTS)/worst_paths.py,$(SIGNOFF_RUN))

$(RECORD_REPORTS)/worst_paths_%.txt: $(RECORD_REPORTS)/worst_paths.stamp
	$(PYTHON) $(SCRIPTS)/worst_paths.py --timing $(SIGNOFF_RUN)/timing --mode $* --out $@

# SIGN-OFF SUMMARY
# Needs numpy and the KLayout module, which PYTHON_EXE has.
SUMMARY_INPUTS = $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/layout/final.def \
  $(foreach rail,VDD VSS,$(SIGNOFF_RUN)/ir/$(rail).voltage.csv $(SIGNOFF_RUN)/ir/$(rail).log $(SIGNOFF_RUN)/ir/$(rail).tcl)

signoff-summary: $(SUMMARY_DIR)/$(SIGNOFF_NAME)_signoff.rst

$(SUMMARY_DIR)/summary.stamp: FORCE
	$(call content_stamp,$(SUMMARY_INPUTS) $(SCRIPTS)/signoff_summary.py,$(SIGNOFF_RUN) $(PLATFORM_DIR) $(SUMMARY_LABEL))

$(SUMMARY_DIR)/$(SIGNOFF_NAME)_signoff.rst: $(SUMMARY_DIR)/summary.stamp
	$(PYTHON_EXE) $(SCRIPTS)/signoff_summary.py --run $(SIGNOFF_RUN) --out $(SUMMARY_DIR) --prefix $(SIGNOFF_NAME) \
	  --platform $(PLATFORM_DIR) $(if $(SUMMARY_LABEL),--label "$(SUMMARY_LABEL)")

# RELEASE COMPARISON
# Compares the A0 and B0 final DEF and netlist of the build with a release's, byte for byte, from the
# SHA-256 sums kept under runs/. A rebuild that is meant to repeat the release must pass it.
RELEASE_HASHES ?= runs/release_1_0.sha256

.PHONY: release-compare
release-compare:
	@mkdir -p $(CHECK_REPORTS)
	$(PYTHON) flow/checks/release_compare.py --hashes $(RELEASE_HASHES) --a0 $(FLOW_BUILD) --b0 $(B0_BUILD) \
	  --report $(CHECK_REPORTS)/release_compare.txt
