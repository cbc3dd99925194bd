# ===========================================================================
# clock_cases.mk: bad cases that the clock and gating checks must fail
# ===========================================================================
# Included by the Makefile after FLOW_DIR, NETLIST and the tool commands.
# Each case is made from the current build by a script, and its check must
# exit with 1 (a missed target), not 2 (nothing measured), on the line that
# the case breaks.

CASE_DIR := build/cts/cases

.PHONY: clock-cases clock-report-bad gated-share-bad slvt-share-bad

clock-cases: clock-report-bad gated-share-bad slvt-share-bad

# Lane 0's trunk buffer moved to the far corner of the core
clock-report-bad: $(FLOW_DIR)/3_cts.odb
	@mkdir -p $(CASE_DIR)
	CASE_IN=$< CASE_OUT=$(CASE_DIR)/trunk_moved.odb \
	  $(RUN_STAGE) tests/cases/clock_trunk_moved.tcl > $(CASE_DIR)/trunk_moved.log 2>&1
	@status=0; CLOCK_DB=$(CASE_DIR)/trunk_moved.odb CLOCK_CORNER=ss \
	  $(RUN_STAGE) scripts/clock_report.tcl > $(CASE_DIR)/clock_report_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "clock_report ended with $$status on a misplaced trunk buffer"; exit 1; fi
	@grep '^FAIL' $(CASE_DIR)/clock_report_bad.log
	@grep -q '^FAIL  registers die-wide' $(CASE_DIR)/clock_report_bad.log
	@echo "clock_report failed the bad case as expected"

# Gates of lanes 0 and 1 bypassed in the synthesized netlist
gated-share-bad: $(NETLIST)
	@mkdir -p $(CASE_DIR)
	CASE_IN=$< CASE_OUT=$(CASE_DIR)/gated_bypass.v \
	  $(RUN_CHECK) tests/cases/gated_bypass.tcl > $(CASE_DIR)/gated_bypass.log 2>&1
	@status=0; GATED_INPUT=$(CASE_DIR)/gated_bypass.v \
	  $(RUN_CHECK) scripts/gated_share.tcl > $(CASE_DIR)/gated_share_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gated_share ended with $$status on bypassed gates"; exit 1; fi
	@grep '^FAIL  gated share' $(CASE_DIR)/gated_share_bad.log
	@echo "gated_share failed the bad case as expected"

# Every LVT and RVT cell of the placed design turned into its SLVT twin
slvt-share-bad: $(FLOW_DIR)/3_cts.def
	@mkdir -p $(CASE_DIR)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $< > $(CASE_DIR)/slvt_swapped.def
	@status=0; SLVT_DB=$(CASE_DIR)/slvt_swapped.def \
	  $(RUN_CHECK) scripts/slvt_share.tcl > $(CASE_DIR)/slvt_share_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "slvt_share ended with $$status on an all-SLVT design"; exit 1; fi
	@grep '^FAIL  SLVT share' $(CASE_DIR)/slvt_share_bad.log
	@echo "slvt_share failed the bad case as expected"
