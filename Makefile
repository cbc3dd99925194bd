# ===========================================================================
# Makefile: synthesis, layout stages and checks of inkster_fhi
# ===========================================================================

include tools/flow.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

# A stage that fails leaves no database behind, so a rerun repeats it
.DELETE_ON_ERROR:

SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
EQ_DIR    := build/eq

# Empty takes the lane count written in the RTL
NUM_LANES ?=

RTL := $(sort $(wildcard rtl/*.sv))

NETLIST       := $(SYNTH_DIR)/inkster_fhi.v
FLOORPLAN_ODB := $(FLOW_DIR)/1_floorplan.odb
GPL_ODB       := $(FLOW_DIR)/2_1_global_place.odb
PLACE_ODB     := $(FLOW_DIR)/2_place.odb

.PHONY: all synth floorplan global-place place image ci-flow equivalence xprop xprop-bad \
        check-floorplan check-floorplan-bad ci-flow-bad early signoff-ci ci clean-flow FORCE

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on content and never on dates alone
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "NUM_LANES=$(NUM_LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.md5: $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(stamp)

$(FLOW_DIR)/floorplan.md5: $(NETLIST) constraints/func.sdc flow/settings.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl flow/root_cells.tcl flow/spares.tcl FORCE
	$(stamp)

$(FLOW_DIR)/global_place.md5: $(FLOORPLAN_ODB) constraints/func.sdc flow/settings.tcl \
    flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/regions.tcl FORCE
	$(stamp)

$(FLOW_DIR)/place.md5: $(GPL_ODB) constraints/func.sdc flow/settings.tcl flow/place.tcl flow/regions.tcl FORCE
	$(stamp)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	$(SYNTHESIZE) $(SYNTH_DIR) $(NUM_LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan.md5
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/1_floorplan.log

global-place: $(GPL_ODB)

$(GPL_ODB): $(FLOW_DIR)/global_place.md5
	$(RUN_STAGE) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/2_1_global_place.log

place: $(PLACE_ODB) $(FLOW_DIR)/place.png

$(PLACE_ODB): $(FLOW_DIR)/place.md5
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/2_place.log

image: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(PLACE_ODB) flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/2_place.def IMAGE_PNG=$@ $(DRAW_IMAGE) > $(FLOW_DIR)/image.log 2>&1

# ---------------------------------------------------------------------------
# Clock tree, routing and final database
# ---------------------------------------------------------------------------
.PHONY: cts route lead finish gds views eco signoff

CTS_TREE_ODB := $(FLOW_DIR)/3_1_cts_tree.odb
CTS_ODB      := $(FLOW_DIR)/3_cts.odb
ROUTE_ODB    := $(FLOW_DIR)/5_route.odb
LEAD_ODB     := $(FLOW_DIR)/5_lead.odb
FINAL_ODB    := $(FLOW_DIR)/6_final.odb
FINAL_GDS    := $(FLOW_DIR)/6_final.gds
VIEWS_DIR    := build/views

$(FLOW_DIR)/cts_tree.md5: $(PLACE_ODB) constraints/func.sdc flow/settings.tcl flow/cts_settings.tcl \
    flow/cts_procs.tcl flow/regions.tcl flow/cts.tcl FORCE
	$(stamp)

$(FLOW_DIR)/cts.md5: $(CTS_TREE_ODB) constraints/func.sdc flow/settings.tcl flow/cts_settings.tcl \
    flow/cts_procs.tcl flow/regions.tcl flow/cts_repair.tcl FORCE
	$(stamp)

$(FLOW_DIR)/route.md5: $(CTS_ODB) constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
    flow/settings.tcl flow/cts_settings.tcl flow/regions.tcl flow/scan_enable.tcl flow/route.tcl FORCE
	$(stamp)

$(FLOW_DIR)/lead.md5: $(ROUTE_ODB) constraints/func.sdc flow/settings.tcl flow/cts_settings.tcl \
    flow/cts_procs.tcl flow/regions.tcl flow/eco_procs.tcl flow/macro_lead.tcl FORCE
	$(stamp)

$(FLOW_DIR)/finish.md5: $(LEAD_ODB) constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
    flow/settings.tcl flow/cts_settings.tcl flow/scan_enable.tcl flow/finish.tcl FORCE
	$(stamp)

cts: $(CTS_ODB)

$(CTS_TREE_ODB): $(FLOW_DIR)/cts_tree.md5
	$(RUN_STAGE) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/3_1_cts_tree.log

$(CTS_ODB): $(FLOW_DIR)/cts.md5
	$(RUN_STAGE) flow/cts_repair.tcl 2>&1 | tee $(FLOW_DIR)/3_cts.log

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(FLOW_DIR)/route.md5
	$(RUN_ROUTE) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/5_route.log

# The macros' clock lead is set again on the extracted wires of the route
lead: $(LEAD_ODB)

$(LEAD_ODB): $(FLOW_DIR)/lead.md5
	$(RUN_ROUTE) flow/macro_lead.tcl 2>&1 | tee $(FLOW_DIR)/5_lead.log

finish: $(FINAL_ODB)

$(FINAL_ODB): $(FLOW_DIR)/finish.md5
	$(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/6_final.log

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# Rounds run while the final timing of any mode at SS or FF still has a
# violation, up to ECO_ROUNDS. The first reads the sign-off run's parasitics
# if they are named, every other the finish stage's own, and the finish
# stage then fills and writes the final database again.
ECO_SPEF   ?= $(FLOW_DIR)/6_final.spef
ECO_ROUNDS ?= 3

# Exits with 0 on a violation, 1 when timing and the slew and capacitance
# limits are met and 2 on a summary that is missing or cannot be read
TIMING_MISSED = awk 'BEGIN { split("ss ff ss_shift ff_shift ss_capture ff_capture", scene) } \
  NR <= 6 && (NF != 9 || $$1 != scene[NR] || $$2 != "setup_wns" || $$4 != "setup_tns" || $$6 != "hold_wns" || $$8 != "hold_tns") { bad = 1 } \
  NR <= 6 { for (i = 3; i <= 9; i += 2) if ($$i !~ /^-?[0-9]+[.][0-9]+$$/) bad = 1; else if ($$i + 0 < 0) missed = 1 } \
  NR == 7 && (NF != 5 || $$1 != "electrical" || $$2 != "slew_misses" || $$4 != "capacitance_misses" || $$3 !~ /^[0-9]+$$/ || $$5 !~ /^[0-9]+$$/) { bad = 1 } \
  NR == 7 && ($$3 + 0 > 0 || $$5 + 0 > 0) { missed = 1 } \
  END { exit (bad || NR != 7) ? 2 : !missed }'

eco: $(FINAL_ODB)
	@spef=$(ECO_SPEF); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  status=0; $(TIMING_MISSED) $(FLOW_DIR)/6_final_timing.txt || status=$$?; \
	  if [ $$status -eq 2 ]; then echo "eco: $(FLOW_DIR)/6_final_timing.txt is missing or unreadable"; exit 1; fi; \
	  if [ $$status -eq 1 ]; then echo "eco: final timing and limits have no violation"; exit 0; fi; \
	  echo "eco: round $$round"; cat $(FLOW_DIR)/6_final_timing.txt; \
	  ECO_SPEF=$$spef $(RUN_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/5_eco_$$round.log; \
	  FINISH_INPUT=$(FLOW_DIR)/5_eco.odb $(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/6_final_eco_$$round.log; \
	  spef=$(FLOW_DIR)/6_final.spef; \
	done; \
	status=0; $(TIMING_MISSED) $(FLOW_DIR)/6_final_timing.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco: timing still misses after $(ECO_ROUNDS) rounds"; exit 1; fi

# ---------------------------------------------------------------------------
# GDS and hand-off views
# ---------------------------------------------------------------------------
PYTHON   ?= $(or $(PYTHON_EXE),python3)
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Technology LEF first, then the cells and macros that the layout was made with
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM)/lef/fakeram7_256x34.lef \
            $(PLATFORM)/lef/fakeram7_64x256.lef

# The kit draws no layout of the fakeram macros, which stay black boxes
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(FLOW_DIR)/gds.md5: $(FINAL_ODB) scripts/gds_merge.py FORCE
	$(stamp)

gds: $(FINAL_GDS)

# GDS of the final DEF in folder $(1), written to $@
GDS_MERGE = $(PYTHON) scripts/gds_merge.py --def $(1)/6_final.def --top inkster_fhi \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --out $@ 2>&1 | tee $(1)/6_final_gds.log

$(FINAL_GDS): $(FLOW_DIR)/gds.md5
	$(call GDS_MERGE,$(FLOW_DIR))

$(VIEWS_DIR)/views.md5: $(FINAL_ODB) $(FINAL_GDS) constraints/func.sdc constraints/shift.sdc \
    constraints/capture.sdc flow/settings.tcl flow/views.tcl flow/views_block.tcl FORCE
	$(stamp)

views: $(VIEWS_DIR)/views.done

# Each corner's model is written in a session of its own, from constraints
# without set_driving_cell and without the on-chip variation derate, and each
# mode's SDC in another. The tool leaves the derate out of clock-to-output
# arcs but keeps it in input checks, so the models carry nominal delays of
# their corner throughout, and the chip applies its own derate to them.
# $(1) is the layout folder and $(2) the views folder.
define write_views
	sed '/^set_driving_cell /d; /^set_timing_derate /d' constraints/func.sdc > $(2)/func_model.sdc
	@if grep -q 'set_driving_cell\|set_timing_derate' $(2)/func_model.sdc; then \
	  echo "views: a driving cell or derate is left in $(2)/func_model.sdc"; exit 1; fi
	for corner in ss ff; do \
	  FLOW_DIR=$(1) VIEW_CORNER=$$corner VIEW_DIR=$(2) VIEW_SDC=$(2)/func_model.sdc \
	    $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(2)/views_$$corner.log; \
	done
	for mode in func shift capture; do \
	  FLOW_DIR=$(1) VIEW_MODE=$$mode VIEW_DIR=$(2) $(RUN_STAGE) flow/views_block.tcl 2>&1 | tee $(2)/views_$$mode.log; \
	done
	cp $(1)/6_final.gds $(2)/inkster_fhi.gds
	cp $(1)/6_final.v $(2)/inkster_fhi.v
	ls -l $(2)
	touch $@
endef

$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/views.md5
	$(call write_views,$(FLOW_DIR),$(VIEWS_DIR))

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every stage from the RTL to the GDS, the timing ECO while timing or a
# limit misses, the sign-off command in full and then the project's own
# checks, the clock report on the final extracted wires. An ECO that leaves
# a violation, the verdict and the checks all count, and each of them runs
# whatever the others gave. The sign-off command stands on a line of its
# own, without $(MAKE), so that make -n only prints it.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS := check-floorplan clock-report gated-share slvt-share scan-sim idle-power xprop \
                  check-views bench-long late-reset
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_FLAGS  ?=

signoff:
	$(MAKE) --no-print-directory finish
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory gds views
	signoff run signoff/inkster_fhi.toml $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) CLOCK_SPEF=$(FLOW_DIR)/6_final.spef || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: the ECO, the sign-off verdict or a check failed"; exit 1; fi

# Through global placement, which ends with the constraint, macro and
# supply checks
ci-flow: $(GPL_ODB)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
equivalence: $(NETLIST)
	$(PROVE_EQUAL) $(NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR) $(NUM_LANES) 2>&1 | tee $(EQ_DIR).log

check-floorplan: $(PLACE_ODB)
	CHECK_DEF=$(FLOW_DIR)/2_place.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def \
	  $(RUN_CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# The check must fail on the bad case, for each reason that the case holds.
# The tied spare flop spare_0_00_flop must stay out of the stray flops.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
	    $(RUN_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "CHECK FAIL" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL macro .* faces" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL pin rx_data.* not on the south edge" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL macro .* has 0 M5 VSS straps across its rails" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL scan chains 0 to 9 range from 2 to 3 flops" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL scan chain 1 crosses clocks: clk_cfg clk_core" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL scan chain 10 is clocked by clk_ref, not clk_cfg" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL 1 scan flops are in no chain: u_stray_q$$" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL 1 cells lie more than 20 um from a spare group: u_stray_q" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL spare flop spare_0_01_flop has CLK not tied" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL spare flop spare_0_02_flop is in scan chain 2" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL spare cell spare_loose belongs to no group" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL spare cell spare_0_00_tielo is not TIELOx1" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL spare group spare_0_00 lacks inv0," $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL spare cell spare_0_01_flop is not fixed" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "^scan: 3 spare flops (spare_\*) exempt from the chains" $(FLOW_DIR)/check_floorplan_bad.log
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
	    CHECK_USED_SPARES=tests/cases/floorplan_used_spares.txt \
	    $(RUN_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_used.log 2>&1; then \
	  echo "check_floorplan passed a used spare flop outside the chains"; exit 1; \
	fi
	@grep -q "CHECK FAIL 2 scan flops are in no chain: spare_0_00_flop, u_stray_q" $(FLOW_DIR)/check_floorplan_used.log
	@grep -q "CHECK FAIL used spare spare_0_00_flop drives nothing" $(FLOW_DIR)/check_floorplan_used.log
	@grep -q "^scan: 2 spare flops (spare_\*) exempt from the chains" $(FLOW_DIR)/check_floorplan_used.log
	@echo "check_floorplan failed the bad case as expected"

# The placement checks must fail on constraints that name missing objects
ci-flow-bad: $(GPL_ODB)
	@if $(RUN_STAGE) tests/cases/checks_bad.tcl > $(FLOW_DIR)/checks_bad.log 2>&1; then \
	  echo "the placement checks passed unmatched constraints"; exit 1; \
	fi
	@grep "CHECK FAIL" $(FLOW_DIR)/checks_bad.log
	@grep -q "CHECK FAIL constraint: .*rx_enable" $(FLOW_DIR)/checks_bad.log
	@grep -q "CHECK FAIL constraint: .*clk_phy" $(FLOW_DIR)/checks_bad.log
	@echo "the placement checks failed the bad constraints as expected"

# Constraints and taps of the placed design, judged by the sign-off command
early: $(GPL_ODB)
	signoff run signoff/inkster_fhi.toml --early $(FLOW_DIR)/2_1_global_place.def

# Bench, coverage and mutants of the RTL
signoff-ci:
	signoff run signoff/inkster_fhi.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Four-state run of the RTL: no control output is unknown after reset
XPROP_DIR   ?= build/xprop
XPROP_FILES := $(RTL) sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv sim/ICGx4_ASAP7_75t_R.sv tests/xprop_tb.sv

xprop:
	@mkdir -p $(XPROP_DIR)
	$(SIMULATE) $(XPROP_FILES) --top xprop_tb 2>&1 | tee $(XPROP_DIR)/xprop.log
	@grep -q "XPROP PASS" $(XPROP_DIR)/xprop.log

# The same run without any reset must fail
xprop-bad:
	@mkdir -p build/xprop
	@if $(SIMULATE) $(XPROP_FILES) --top xprop_tb +no_reset > build/xprop/xprop_bad.log 2>&1; then \
	  echo "the four-state check passed a design that was never reset"; exit 1; \
	fi
	@grep "XPROP FAIL" build/xprop/xprop_bad.log
	@echo "the four-state check failed the run without reset as expected"

# ---------------------------------------------------------------------------
# Long bench runs
# ---------------------------------------------------------------------------
# The sign-off command takes at most twelve runs of the bench, and all twelve
# are listed. Four longer runs therefore run here in the simulator. The
# codeword_wrap run takes RS-FEC lanes through the wrap of their codeword
# count 54,067 clk_core cycles after lock, and frame_count_wrap takes
# FRAME_COUNT through its wrap at 65,536 frame strobes, about 1.07 ms of
# clk_ref. gearbox_saturate and lockloss_saturate hold rx_valid high in
# every cycle of six lanes, so the gearbox rule drops three words in five.
# LANE_GEARBOX saturates after about 109,000 cycles, and LANE_LOCKLOSS, at
# 80 blocks a loss, after about 13.1 million. The gearbox run goes on until
# the eCPRI block number of one lane has saturated as well. Both runs end
# with a write of COMMAND bit 4, which clears the counters. Every run goes ahead whatever the
# others gave, with a log and a time line of its own, and fails when it
# takes BENCH_LONG_SECONDS.
.PHONY: bench-long bench-long-bad

BENCH_LONG_RTL     ?= $(RTL)
BENCH_LONG_DIR     ?= build/bench_long
BENCH_LONG_DEFINES ?=
BENCH_LONG_SECONDS ?= 1800
BENCH_LONG_RUNS    ?= codeword_wrap frame_count_wrap gearbox_saturate lockloss_saturate
BENCH_FILES        := sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv sim/ICGx4_ASAP7_75t_R.sv \
                      model/fhi_model.sv tb/fhi_stimulus.sv tb/inkster_fhi_tb.sv

bench-long:
	@mkdir -p $(BENCH_LONG_DIR)
	@failed=0; \
	for run in $(BENCH_LONG_RUNS); do \
	  log=$(BENCH_LONG_DIR)/$$run.log; rm -f $$log; \
	  start=$$(date +%s%N); status=0; \
	  timeout $(BENCH_LONG_SECONDS) $(SIMULATE) $(BENCH_LONG_RTL) $(BENCH_FILES) --top inkster_fhi_tb \
	    $(addprefix +define+,$(BENCH_LONG_DEFINES)) +test=$$run 2>&1 | tee $$log || status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "bench-long: $$run ran $$((tenths / 10)).$$((tenths % 10)) s"; \
	  if [ $$status -eq 124 ]; then echo "bench-long: $$run stopped after $(BENCH_LONG_SECONDS) s"; failed=1; \
	  elif [ $$status -ne 0 ]; then echo "bench-long: $$run ended with status $$status"; failed=1; \
	  elif ! grep -q '^BENCH PASS$$' $$log; then echo "bench-long: no BENCH PASS in $$log"; failed=1; fi; \
	done; \
	exit $$failed

# A codeword count that stops at 255 must fail codeword_wrap, a FRAME_COUNT
# that stops at 0xFFFF frame_count_wrap, a LANE_GEARBOX or LANE_LOCKLOSS
# that wraps at 0xFFFF its own saturation run, and an eCPRI block number
# that wraps gearbox_saturate, each while another run passes. A clear that
# leaves a saturated counter at 0xFFFF must fail
# both saturation runs while codeword_wrap passes.
BENCH_LONG_BAD := build/bench_long/bad

# Fault $(1) planted in a copy of the RTL in folder $(2), with bench-long's
# runs $(3) and its output in $(2)/make.log
define bench_long_fault
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl $(2)/rtl
	patch -d $(2) -p1 --no-backup-if-mismatch < tests/faults/$(1).patch
	@if $(MAKE) --no-print-directory bench-long BENCH_LONG_RTL="$(addprefix $(2)/,$(RTL))" \
	    BENCH_LONG_DIR=$(2) BENCH_LONG_RUNS="$(3)" > $(2)/make.log 2>&1; then \
	  echo "bench-long passed the fault $(1)"; exit 1; \
	fi
	@grep "BENCH FAIL\|bench-long:" $(2)/make.log
endef

bench-long-bad:
	$(call bench_long_fault,codeword_count_saturates,$(BENCH_LONG_BAD)/codeword,codeword_wrap frame_count_wrap)
	@grep -q "^BENCH FAIL: lane 0 word .* position 000000, shift 0 hit" $(BENCH_LONG_BAD)/codeword/make.log
	@grep -q "^BENCH FAIL codeword_wrap" $(BENCH_LONG_BAD)/codeword/make.log
	@grep -q '^BENCH PASS$$' $(BENCH_LONG_BAD)/codeword/frame_count_wrap.log
	$(call bench_long_fault,frame_strobe_count_saturates,$(BENCH_LONG_BAD)/frame,codeword_wrap frame_count_wrap)
	@grep -q "^BENCH FAIL: register 0004 (FRAME_COUNT after the wrap) reads 0000ffff, expected 00000000" \
	  $(BENCH_LONG_BAD)/frame/make.log
	@grep -q "^BENCH FAIL frame_count_wrap" $(BENCH_LONG_BAD)/frame/make.log
	@grep -q '^BENCH PASS$$' $(BENCH_LONG_BAD)/frame/codeword_wrap.log
	$(call bench_long_fault,gearbox_count_wraps,$(BENCH_LONG_BAD)/gearbox,gearbox_saturate codeword_wrap)
	@grep -q "^BENCH FAIL: lane 0 LANE_GEARBOX after 65635 drops reads 00000063, expected 0000ffff" \
	  $(BENCH_LONG_BAD)/gearbox/make.log
	@grep -q "^BENCH FAIL gearbox_saturate" $(BENCH_LONG_BAD)/gearbox/make.log
	@grep -q '^BENCH PASS$$' $(BENCH_LONG_BAD)/gearbox/codeword_wrap.log
	$(call bench_long_fault,lockloss_count_wraps,$(BENCH_LONG_BAD)/lockloss,lockloss_saturate gearbox_saturate)
	@grep -q "^BENCH FAIL: lane 0 LANE_LOCKLOSS after 65543 lock losses reads 00000007, expected 0000ffff" \
	  $(BENCH_LONG_BAD)/lockloss/make.log
	@grep -q "^BENCH FAIL lockloss_saturate" $(BENCH_LONG_BAD)/lockloss/make.log
	@grep -q '^BENCH PASS$$' $(BENCH_LONG_BAD)/lockloss/gearbox_saturate.log
	$(call bench_long_fault,ecpri_block_wraps,$(BENCH_LONG_BAD)/ecpri,gearbox_saturate codeword_wrap)
	@grep -q "^BENCH FAIL: lane 5 word .* position 00ffff" $(BENCH_LONG_BAD)/ecpri/make.log
	@grep -q "^BENCH FAIL gearbox_saturate" $(BENCH_LONG_BAD)/ecpri/make.log
	@grep -q '^BENCH PASS$$' $(BENCH_LONG_BAD)/ecpri/codeword_wrap.log
	$(call bench_long_fault,clear_skips_saturated,$(BENCH_LONG_BAD)/clear,gearbox_saturate lockloss_saturate codeword_wrap)
	@grep -q "^BENCH FAIL: lane 0 LANE_GEARBOX after the clear reads 0000ffff, expected 00000000" \
	  $(BENCH_LONG_BAD)/clear/gearbox_saturate.log
	@grep -q "^BENCH FAIL: lane 0 LANE_LOCKLOSS after the clear reads 0000ffff, expected 00000000" \
	  $(BENCH_LONG_BAD)/clear/lockloss_saturate.log
	@grep -q "^BENCH FAIL gearbox_saturate" $(BENCH_LONG_BAD)/clear/make.log
	@grep -q "^BENCH FAIL lockloss_saturate" $(BENCH_LONG_BAD)/clear/make.log
	@grep -q '^BENCH PASS$$' $(BENCH_LONG_BAD)/clear/codeword_wrap.log
	@echo "bench-long failed the saturating codeword count and FRAME_COUNT, the wrapping LANE_GEARBOX, LANE_LOCKLOSS and eCPRI block number and the clear that skips a saturated counter as expected"

# ---------------------------------------------------------------------------
# Late reset flags
# ---------------------------------------------------------------------------
# The reset_cfg and reset_ref runs with the probe that holds the far-reset
# flags out of one reset edge. The probe is bound inside the crossings, which
# the sign-off bench may not reach, so it is compiled here alone. A run must
# pass and must not have skipped the cases. LATE_RESET_RTL names the RTL.
.PHONY: late-reset late-reset-bad

LATE_RESET_RTL ?= $(RTL)
LATE_RESET_DIR ?= build/late_reset

late-reset:
	@mkdir -p $(LATE_RESET_DIR)
	@failed=0; \
	for run in reset_cfg reset_ref; do \
	  log=$(LATE_RESET_DIR)/$$run.log; status=0; \
	  $(SIMULATE) $(LATE_RESET_RTL) $(BENCH_FILES) tests/late_reset_probe.sv --top inkster_fhi_tb \
	    +test=$$run > $$log 2>&1 || status=$$?; \
	  { grep -h 'BENCH FAIL' $$log || true; } | head -3; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log; then echo "late-reset: $$run failed"; failed=1; \
	  elif grep -q 'late reset probe is not bound' $$log; then echo "late-reset: $$run skipped the cases"; failed=1; \
	  else echo "late-reset: $$run passed with the probe"; fi; \
	done; \
	exit $$failed

# The toggles on the early reset, as in release 2.1, must fail both runs
late-reset-bad:
	@rm -rf $(LATE_RESET_DIR)/bad
	@mkdir -p $(LATE_RESET_DIR)/bad
	cp -r rtl $(LATE_RESET_DIR)/bad/rtl
	patch -d $(LATE_RESET_DIR)/bad -p1 --no-backup-if-mismatch < tests/faults/request_toggle_early_reset.patch
	patch -d $(LATE_RESET_DIR)/bad -p1 --no-backup-if-mismatch < tests/faults/strobe_toggle_early_reset.patch
	@status=0; $(MAKE) --no-print-directory late-reset LATE_RESET_RTL="$(addprefix $(LATE_RESET_DIR)/bad/,$(RTL))" \
	  LATE_RESET_DIR=$(LATE_RESET_DIR)/bad > $(LATE_RESET_DIR)/bad/make.log 2>&1 || status=$$?; \
	cat $(LATE_RESET_DIR)/bad/make.log; \
	if [ $$status -eq 0 ]; then echo "late-reset passed the toggles on the early reset"; exit 1; fi
	@grep -q '^late-reset: reset_cfg failed' $(LATE_RESET_DIR)/bad/make.log
	@grep -q '^late-reset: reset_ref failed' $(LATE_RESET_DIR)/bad/make.log
	@echo "late-reset failed the toggles on the early reset as expected"

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------
.PHONY: scan-netlist scan-sim scan-sim-bad

SCAN_DIR ?= build/scan
SCAN_DEF ?= $(FLOW_DIR)/6_final.def

# Standard cells of every Vt flavour, at SS like synthesis
CELL_LIBS := $(foreach vt,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*))

SCAN_MODELS := sim/ICGx4_ASAP7_75t_R.sv sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv

# Shift through the chains of netlist $(1), with the files in folder $(2)
SCAN_SHIFT   = SCAN_SIMULATE='$(SIMULATE_GATES) $(SCAN_DIR)/cells.v $(SCAN_MODELS) scripts/scan_sim_tb.sv --top scan_sim_tb' \
               python3 scripts/scan_sim.py $(1) $(2) --cells $(SCAN_DIR)/cells.v --models $(SCAN_MODELS)

scan-netlist:
	@mkdir -p $(SCAN_DIR)
	NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$(SCAN_DIR)/inkster_fhi.v \
	  $(RUN_CHECK) scripts/scan_sim_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1
	$(call CELL_MODELS,$(CELL_LIBS),$(SCAN_DIR)/cells.v) > $(SCAN_DIR)/cells.log 2>&1

scan-sim: scan-netlist
	$(call SCAN_SHIFT,$(SCAN_DIR)/inkster_fhi.v,$(SCAN_DIR)/shift) 2>&1 | tee $(SCAN_DIR)/scan_sim.log

# A register skipped in chain 3 must fail the chain checks, and a closed
# clock gate in front of chain 3 must fail the shift of every chain behind
# it and of no other
scan-sim-bad: scan-netlist
	python3 tests/cases/scan_chain_cases.py $(SCAN_DIR)/inkster_fhi.v $(SCAN_DIR)/cases \
	  --cells $(SCAN_DIR)/cells.v --models $(SCAN_MODELS)
	@for case in register_skipped gate_closed; do \
	  status=0; $(call SCAN_SHIFT,$(SCAN_DIR)/cases/$$case.v,$(SCAN_DIR)/cases/$$case) \
	    > $(SCAN_DIR)/cases/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan_sim ended with $$status on $$case.v"; exit 1; fi; \
	  grep '^ *3 .*FAIL\|^FAIL' $(SCAN_DIR)/cases/$$case.log; \
	done
	@grep -q '^ *3 .*FAIL .*feeds 2 scan inputs' $(SCAN_DIR)/cases/register_skipped.log
	@grep -q '^FAIL  scan registers in no chain: 1 ' $(SCAN_DIR)/cases/register_skipped.log
	@grep -q '^ *3 .*FAIL  cycle ' $(SCAN_DIR)/cases/gate_closed.log
	@behind=" $$(cat $(SCAN_DIR)/cases/gate_closed.chains) "; \
	for chain in $$(seq 0 11); do \
	  case $$behind in \
	    *" $$chain "*) grep -q "^ *$$chain .*FAIL  cycle " $(SCAN_DIR)/cases/gate_closed.log ;; \
	    *) grep -q "^ *$$chain .* PASS$$" $(SCAN_DIR)/cases/gate_closed.log ;; \
	  esac || { echo "scan_sim: chain $$chain of gate_closed.v is not as expected"; exit 1; }; \
	done
	@echo "scan_sim failed both bad cases as expected"

# ---------------------------------------------------------------------------
# Idle power ratio
# ---------------------------------------------------------------------------
.PHONY: power-models idle-power idle-power-bad

POWER_DIR     ?= build/power
POWER_DEF     ?= $(FLOW_DIR)/6_final.def
POWER_DEFINES ?=

# The final layout's extracted wires, else wires estimated from the
# placement. The kit's extraction rules hold one RC corner, so the same
# file serves the SS and TT reports.
POWER_SPEF    ?= $(if $(filter $(FLOW_DIR)/6_final.def,$(POWER_DEF)),$(FLOW_DIR)/6_final.spef)

POWER_FILES := $(POWER_DIR)/cells.v sim/ICGx4_ASAP7_75t_R.sv sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv \
               model/fhi_model.sv tb/fhi_stimulus.sv tb/inkster_fhi_tb.sv scripts/idle_power_top.sv

# Workload and idle runs on the netlist of DEF $(1), with the files in folder
# $(2). Their activity is reported on the SS and the TT cell libraries, four
# reports of one thread each side by side.
IDLE_POWER = POWER_NETLIST='$(RUN_CHECK) scripts/idle_power_netlist.tcl' \
             POWER_SIMULATE='$(SIMULATE_GATES) $(addprefix +define+,$(POWER_DEFINES)) $(POWER_FILES) --top idle_power_top' \
             POWER_ACTIVITY='$(ACTIVITY_OPTIONS)' \
             POWER_REPORT='$(RUN_CHECK) scripts/idle_power.tcl' \
             python3 scripts/idle_power.py $(1) $(2) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

power-models:
	@mkdir -p $(POWER_DIR)
	$(call CELL_MODELS,$(CELL_LIBS),$(POWER_DIR)/cells.v) > $(POWER_DIR)/cells.log 2>&1

# Idle standard-cell power at most 15% of the workload's at SS, with the
# split of both windows at SS and TT. The TT ratio is for information.
idle-power: power-models
	$(call IDLE_POWER,$(POWER_DEF),$(POWER_DIR)/runs) 2>&1 | tee $(POWER_DIR)/idle_power.log

# The same layout and wires with every lane gate held open must miss the
# limit at SS
idle-power-bad: power-models
	@mkdir -p $(POWER_DIR)/cases
	CASE_IN=$(POWER_DEF) CASE_OUT=$(POWER_DIR)/cases/gates_open.def \
	  $(RUN_CHECK) tests/cases/idle_power_gates_open.tcl > $(POWER_DIR)/cases/gates_open_def.log 2>&1
	@status=0; $(call IDLE_POWER,$(POWER_DIR)/cases/gates_open.def,$(POWER_DIR)/cases/gates_open) \
	  > $(POWER_DIR)/cases/gates_open.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "idle_power ended with $$status with the lane gates open"; exit 1; fi
	@grep '^IDLE POWER FAIL  idle is' $(POWER_DIR)/cases/gates_open.log
	@echo "idle_power failed the bad case as expected"

# Every CI step runs, and the summary line counts them
CI_STEPS := signoff-ci ci-flow ci-flow-bad equivalence early check-floorplan check-floorplan-bad xprop xprop-bad \
            bench-long bench-long-bad late-reset late-reset-bad

ci:
	@scripts/ci_steps.sh $(CI_STEPS)

# Only this flow's own stages, since later stages share the folder
clean-flow:
	rm -f $(FLOW_DIR)/1_floorplan.* $(FLOW_DIR)/2_1_global_place.* $(FLOW_DIR)/2_place.* \
	  $(FLOW_DIR)/*.md5 $(FLOW_DIR)/place.png $(FLOW_DIR)/*check*.log

FORCE:

# Short excerpts of the sign-off report for runs/ (generated, committed):
# make signoff-excerpts EXCERPT_RUN=so21 after make signoff
EXCERPT_RUN ?= unnamed
.PHONY: signoff-excerpts
signoff-excerpts:
	python3 scripts/signoff_excerpt.py --run $(EXCERPT_RUN) --items slack,goals,mutants,faults \
	  build/signoff/inkster_fhi/report.json > runs/$(EXCERPT_RUN)_signoff.txt

# Small picture of the final layout for the README (generated, committed).
# The cells are drawn at a fine resolution and scaled down. The trunk is
# drawn at the final width, and only its coloured pixels, not the grey
# outlines of that pass, are laid over the cells in one colour. The spare
# groups are marked in cyan, in the frame of the die outline, and those that
# hold a spare of PICTURE_USED in orange.
PICTURE_DEF   ?= $(FLOW_DIR)/6_final.def
PICTURE_DIR   ?= build/picture
PICTURE_PNG   ?= doc/layout.png
PICTURE_WIDTH := 600

picture: flow/image.tcl scripts/picture_spares.py
	@mkdir -p $(PICTURE_DIR)
	IMAGE_DEF=$(PICTURE_DEF) IMAGE_PNG=$(PICTURE_DIR)/cells.png IMAGE_RESOLUTION=0.2 \
	  IMAGE_TRUNK_PNG=$(PICTURE_DIR)/trunk.png IMAGE_TRUNK_WIDTH=$(PICTURE_WIDTH) \
	  IMAGE_FRAME_PNG=$(PICTURE_DIR)/frame.png $(DRAW_IMAGE) > $(PICTURE_DIR)/picture.log 2>&1
	python3 scripts/picture_spares.py --def $(PICTURE_DEF) $(if $(PICTURE_USED),--used $(PICTURE_USED) --unused) \
	  --frame $$(magick $(PICTURE_DIR)/frame.png -format '%@' info:) > $(PICTURE_DIR)/spares.mvg
	$(if $(PICTURE_USED),python3 scripts/picture_spares.py --def $(PICTURE_DEF) --used $(PICTURE_USED) \
	  --frame $$(magick $(PICTURE_DIR)/frame.png -format '%@' info:) > $(PICTURE_DIR)/used.mvg)
	magick $(PICTURE_DIR)/cells.png -fill '#00e0ff' -stroke none -draw "$$(cat $(PICTURE_DIR)/spares.mvg)" \
	  $(if $(PICTURE_USED),-fill '#ff8000' -draw "$$(cat $(PICTURE_DIR)/used.mvg)") \
	  -resize $(PICTURE_WIDTH)x \
	  \( +clone -fill '#ffe000' -colorize 100 \) \
	  \( $(PICTURE_DIR)/trunk.png -colorspace HSL -channel G -separate +channel \
	     -threshold 30% -morphology Dilate Square:1 \) \
	  -composite -define png:exclude-chunk=date,time \
	  -set comment 'Generated by make picture from the final layout DEF' $(PICTURE_PNG)

# ---------------------------------------------------------------------------
# Clock and gating targets
# ---------------------------------------------------------------------------
CLOCK_CHECK_DB ?= $(FINAL_ODB)

.PHONY: clock-report gated-share slvt-share picture

clock-report:
	CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_CORNER=ss $(RUN_STAGE) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_report_ss.log
	CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_CORNER=ff $(RUN_STAGE) scripts/clock_report.tcl 2>&1 | tee $(FLOW_DIR)/clock_report_ff.log

gated-share:
	GATED_INPUT=$(CLOCK_CHECK_DB) $(RUN_STAGE) scripts/gated_share.tcl 2>&1 | tee $(FLOW_DIR)/gated_share.log

slvt-share:
	SLVT_DB=$(FLOW_DIR)/6_final.def $(RUN_CHECK) scripts/slvt_share.tcl 2>&1 | tee $(FLOW_DIR)/slvt_share.log

# ---------------------------------------------------------------------------
# Hand-off views against the timer
# ---------------------------------------------------------------------------
.PHONY: check-views check-views-bad

VIEWS_CHECK_DIR ?= build/check_views
VIEWS_CHECK     = VIEWS_TIMER='$(RUN_STAGE)' python3 scripts/check_views.py \
                  --views $(VIEWS_DIR) --db $(FLOW_DIR)/6_final.odb

# Both models against the routed block at their corner, and every written
# SDC read back onto the netlist. The views are read where they stand.
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) --work $(VIEWS_CHECK_DIR) 2>&1 | tee $(VIEWS_CHECK_DIR)/check_views.log

# A setup arc of cfg_wdata[7] moved by 20 ps in the SS model, the FF
# model's tx_valid[0] pin capacitance raised to 20 fF, and an SDC naming a
# missing port and register must all fail
check-views-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)/cases
	python3 tests/cases/views_arc_moved.py $(VIEWS_DIR)/inkster_fhi_ss.lib $(VIEWS_CHECK_DIR)/cases/inkster_fhi_ss.lib
	python3 tests/cases/views_pin_cap.py $(VIEWS_DIR)/inkster_fhi_ff.lib $(VIEWS_CHECK_DIR)/cases/inkster_fhi_ff.lib
	@status=0; $(VIEWS_CHECK) --work $(VIEWS_CHECK_DIR)/cases --lib ss=$(VIEWS_CHECK_DIR)/cases/inkster_fhi_ss.lib \
	  --lib ff=$(VIEWS_CHECK_DIR)/cases/inkster_fhi_ff.lib \
	  --sdc tests/cases/views_unmatched.sdc > $(VIEWS_CHECK_DIR)/cases/check_views_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_views ended with $$status on the bad views"; exit 1; fi
	@grep 'FAIL' $(VIEWS_CHECK_DIR)/cases/check_views_bad.log
	@grep -q '^ss  *cfg_wdata  *setup .* cfg_wdata\[7\] rise  *FAIL' $(VIEWS_CHECK_DIR)/cases/check_views_bad.log
	@grep -q '^ff  *tx_valid  *late .* tx_valid\[0\] [a-z]*  *FAIL' $(VIEWS_CHECK_DIR)/cases/check_views_bad.log
	@grep -q '^SDC FAIL views_unmatched.sdc: .*tx_enable' $(VIEWS_CHECK_DIR)/cases/check_views_bad.log
	@grep -q '^SDC FAIL views_unmatched.sdc: .*rx_word_q' $(VIEWS_CHECK_DIR)/cases/check_views_bad.log
	@echo "check_views failed the bad views as expected"

include tests/cases/clock_cases.mk
