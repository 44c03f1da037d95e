# PROJECT CHECKS
# Targets that the sign-off command does not measure, on whatever databases and netlists exist.
# No target here names a flow output as a prerequisite, so a check never starts a flow stage,
# and a missing input fails inside the check.
CHECK_BUILD := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_STA := sta -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_CHECKS := utilization channels slvt_share hold_buffers scan_balance

.PHONY: checks flat-timing checks-bad-inputs

# LAYOUT CHECKS
# make checks LEVEL=window_engine CHECK_STAGE=place reads build/window_engine/place.odb.
check_args = -level $(LEVEL) -odb $(BUILD)/$(LEVEL)/$(CHECK_STAGE).odb -report $(CHECK_BUILD)/$(LEVEL)/$(1).txt \
  $(if $(filter window_engine.scan_balance,$(LEVEL).$(1)),-bank_odb $(BANK)/$(CHECK_STAGE).odb)

checks:
	@mkdir -p $(CHECK_BUILD)/$(LEVEL)
	@status=0; \
	$(foreach check,$(LAYOUT_CHECKS),\
	  CHECK_ARGS="$(call check_args,$(check))" $(OPENROAD) scripts/checks/$(check).tcl \
	    > $(CHECK_BUILD)/$(LEVEL)/$(check).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECK_BUILD)/$(LEVEL)/$(check).log || \
	    echo "FAIL  $(LEVEL)/$(check) stopped, see $(CHECK_BUILD)/$(LEVEL)/$(check).log";) \
	exit $$status

# FLAT TIMING
# Each mode and corner is timed in an sta session of its own. FLAT_PLACED=1 times the placed
# netlists without parasitics and with ideal clocks, which is an estimate only.
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/window_engine/layout/final.v
FLAT_BANK_NETLIST ?= $(BUILD)/signoff/window_bank/layout/final.v
FLAT_OPTIONS ?=
FLAT_DIR ?= $(CHECK_BUILD)/flat
ifeq ($(FLAT_PLACED),1)
FLAT_TOP_NETLIST := $(TOP)/place.v
FLAT_BANK_NETLIST := $(BANK)/place.v
FLAT_OPTIONS += -top_spef none -bank_spef none -clocks ideal
FLAT_DIR := $(CHECK_BUILD)/flat_placed
endif

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    CHECK_ARGS="-mode $$mode -corner $$corner -top_netlist $(FLAT_TOP_NETLIST) \
	      -bank_netlist $(FLAT_BANK_NETLIST) -report $(FLAT_DIR)/$${mode}_$$corner.txt $(FLAT_OPTIONS)" \
	      $(CHECK_STA) scripts/checks/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE  ESTIMATE)' $(FLAT_DIR)/$${mode}_$$corner.log || \
	      echo "FAIL  flat/$$mode/$$corner stopped, see $(FLAT_DIR)/$${mode}_$$corner.log"; \
	  done; \
	done; \
	CHECK_ARGS="-directory $(FLAT_DIR) -modes {$(FLAT_MODES)} -corners {$(FLAT_CORNERS)}" \
	  tclsh scripts/checks/flat_table.tcl > $(FLAT_DIR)/table.log 2>&1 || status=1; \
	sed -n '/^mode/,$$p' $(FLAT_DIR)/table.log; \
	grep '^FAIL  flat/[a-z]*/[a-z]* ' $(FLAT_DIR)/table.log | grep -v 'failing:' ; \
	exit $$status

# FULL-DIE LAYOUT RULES
# The sign-off command runs the deck in a sample of windows of a large die. This reads a level's
# whole GDS with the flow's deck's rules of M1 to M9 and V1 to V8 and measures the line-end gaps on
# M4 to M9 that the deck does not measure (scripts/checks/layout_rules.py). The rules that stock
# blocks break too are those that the sign-off command names; they are counted and not judged.
# make layout-rules LEVEL=window_engine BUILD=build/eco13 RULES_NAME=eco13
RULES_GDS ?= $(BUILD)/$(LEVEL)/final.gds
RULES_NAME ?= $(LEVEL)
.PHONY: layout-rules
layout-rules:
	python3 scripts/checks/layout_rules.py -gds $(RULES_GDS) -top $(LEVEL) -name $(RULES_NAME) \
	  -out $(CHECK_BUILD)/rules/$(RULES_NAME) -threads $(THREADS)

# POWER BY MODE
# Estimates for the integration notes: both levels' final netlists linked flat at the typical
# corner with the sign-off run's extracted parasitics, each mode's constraints and a stated
# vectorless activity (scripts/power_modes.tcl).
POWER_MODES := func shift capture bist
.PHONY: power-modes
power-modes:
	@mkdir -p $(CHECK_BUILD)/power
	@status=0; \
	for mode in $(POWER_MODES); do \
	  CHECK_ARGS="-mode $$mode -report $(CHECK_BUILD)/power/$$mode.txt" \
	    $(CHECK_STA) scripts/power_modes.tcl > $(CHECK_BUILD)/power/$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)' $(CHECK_BUILD)/power/$$mode.log || \
	    echo "FAIL  power/$$mode stopped, see $(CHECK_BUILD)/power/$$mode.log"; \
	done; \
	exit $$status

# BAD INPUTS
# Every check must fail on a bad input, and for the reason that the input was made for. In the
# unclocked case a clock gate with SE held at 1 must pass clk, and a flop on a divided clock with
# no generated clock must be the one pin missing. Its parasitics leave out the net from launch to
# the bank, which must be the one net found without wires.
# $(call check_expect_failure,NAME,EXPECTED LINE,COMMAND)
define check_expect_failure
	@mkdir -p $(CHECK_BUILD)/bad
	@if $(3) > $(CHECK_BUILD)/bad/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; exit 1; fi
	@grep -q -- '$(2)' $(CHECK_BUILD)/bad/$(1).log || \
	  { echo "$(1): failed without '$(2)'"; tail -n 5 $(CHECK_BUILD)/bad/$(1).log; exit 1; }
	@echo "$(1): fails as it must ($(2))"
endef

# the interpreter itself, for a run with a PATH that has no sign-off command
RULES_PYTHON = $(shell python3 -c 'import sys; print(sys.executable)')
check_bad_layout = CHECK_ARGS="-level window_bank -def tests/cases/checks_bad_bank.def -report $(CHECK_BUILD)/bad/$(1).txt" \
  $(OPENROAD) scripts/checks/$(1).tcl
check_bad_flat = CHECK_ARGS="-top_netlist tests/cases/checks_flat_top.v -bank_netlist tests/cases/checks_flat_bank.v \
  -top_spef none -bank_spef none -sdc tests/cases/checks_flat_fast.sdc -report $(CHECK_BUILD)/bad/flat_timing.txt" \
  $(CHECK_STA) scripts/checks/flat_timing.tcl

checks-bad-inputs:
	$(call check_expect_failure,utilization,FAIL  window_bank/utilization  *17.73% of the core,$(call check_bad_layout,utilization))
	$(call check_expect_failure,missing_database,FAIL  window_bank/utilization/input .*no_such.odb,\
	  CHECK_ARGS="-odb $(CHECK_BUILD)/bad/no_such.odb -report $(CHECK_BUILD)/bad/missing_database.txt" \
	  $(OPENROAD) scripts/checks/utilization.tcl)
	$(call check_expect_failure,channels,FAIL  window_bank/channel .* 5.00 um,$(call check_bad_layout,channels))
	$(call check_expect_failure,slvt_share,FAIL  window_bank/slvt_share  *54.55% (6 of 11 cells),$(call check_bad_layout,slvt_share))
	$(call check_expect_failure,hold_buffers,FAIL  window_bank/hold_buffers  *12.90% of cell area,$(call check_bad_layout,hold_buffers))
	$(call check_expect_failure,scan_balance,FAIL  window_bank/scan_balance  *2 chains of 2 to 3 flops,$(call check_bad_layout,scan_balance))
	$(call check_expect_failure,mux_scan,FAIL  window_bank/scan_enable  *1 of 5 scan flops not enabled from scan_en,\
	  CHECK_ARGS="-level window_bank -def tests/cases/checks_bad_mux_scan.def -report $(CHECK_BUILD)/bad/mux_scan.txt" \
	  $(OPENROAD) scripts/checks/scan_balance.tcl)
	@grep -q 'FAIL  window_bank/scan_coverage  *1 of 5 scan flops on no chain' $(CHECK_BUILD)/bad/mux_scan.log
	@echo "mux_scan: scan coverage fails as well"
	$(call check_expect_failure,flat_setup,FAIL  flat/func/slow/setup  *worst -467.1 ps,$(check_bad_flat))
	@grep -q 'FAIL  flat/func/slow/insertion  *687.0 ps' $(CHECK_BUILD)/bad/flat_setup.log
	@grep -q 'FAIL  flat/func/slow/skew  *687.0 ps' $(CHECK_BUILD)/bad/flat_setup.log
	@grep -q 'FAIL  flat/func/slow/clock_slew  *8.9 ps' $(CHECK_BUILD)/bad/flat_setup.log
	@echo "flat_setup: insertion, skew and clock slew fail as well"
	$(call check_expect_failure,flat_missing_spef,FAIL  flat/func/slow/input .*no_such.spef,\
	  CHECK_ARGS="-top_netlist tests/cases/checks_flat_top.v -bank_netlist tests/cases/checks_flat_bank.v \
	  -top_spef $(CHECK_BUILD)/bad/no_such.spef -report $(CHECK_BUILD)/bad/flat_missing_spef.txt" \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl)
	$(call check_expect_failure,flat_unclocked,FAIL  flat/func/slow/clock_pins  *4 of 5 clock pins .* first missing divided/CLK,\
	  CHECK_ARGS="-top_netlist tests/cases/checks_flat_unclocked_top.v -bank_netlist tests/cases/checks_flat_unclocked_bank.v \
	  -top_spef none -bank_spef none -sdc tests/cases/checks_flat_unclocked.sdc -report $(CHECK_BUILD)/bad/flat_unclocked.txt" \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl)
	$(call check_expect_failure,flat_unannotated,FAIL  flat/func/slow/parasitics  *1 driven nets without wires. first launch/QN,\
	  CHECK_ARGS="-top_netlist tests/cases/checks_flat_unclocked_top.v -bank_netlist tests/cases/checks_flat_unclocked_bank.v \
	  -top_spef tests/cases/checks_flat_unclocked_top.spef -bank_spef tests/cases/checks_flat_unclocked_bank.spef \
	  -sdc tests/cases/checks_flat_unclocked.sdc -report $(CHECK_BUILD)/bad/flat_unannotated.txt" \
	  $(CHECK_STA) scripts/checks/flat_timing.tcl)
	$(call check_expect_failure,flat_table,FAIL  flat/func/slow .*unparsed line,\
	  CHECK_ARGS="-directory tests/cases/checks_flat_reports -modes func -corners slow \
	  -report $(CHECK_BUILD)/bad/flat_table.txt" tclsh scripts/checks/flat_table.tcl)
	$(call check_expect_failure,power_modes,FAIL  power/func/banks  *1 instances of window_bank,\
	  CHECK_ARGS="-top_netlist tests/cases/checks_flat_top.v -bank_netlist tests/cases/checks_flat_bank.v \
	  -top_spef tests/cases/checks_flat_unclocked_top.spef -bank_spef tests/cases/checks_flat_unclocked_bank.spef \
	  -report $(CHECK_BUILD)/bad/power_modes.txt" $(CHECK_STA) scripts/power_modes.tcl)
	@mkdir -p $(CHECK_BUILD)/bad
	python3 tests/cases/layout_bad_cases.py $(CHECK_BUILD)/bad/layout_rules.gds
	$(call check_expect_failure,layout_rules,FAIL  bad/deck/M7.W.3  2 markers,\
	  python3 scripts/checks/layout_rules.py -gds $(CHECK_BUILD)/bad/layout_rules.gds -top BAD -name bad \
	  -out $(CHECK_BUILD)/bad/layout_rules -threads $(THREADS))
	@grep -q 'FAIL  bad/line_ends/M7.S.2e  2 gaps, first at (0.029, 10.000) um' $(CHECK_BUILD)/bad/layout_rules.log
	@grep -q 'FAIL  bad/line_ends/M5.S.2e  1 gaps, first at (0.013, 20.000) um' $(CHECK_BUILD)/bad/layout_rules.log
	@grep -q 'FAIL  bad/line_ends/M8.S.1e  1 gaps, first at (0.986, 30.040) um' $(CHECK_BUILD)/bad/layout_rules.log
	@grep -q 'FAIL  bad/line_ends  4 gaps' $(CHECK_BUILD)/bad/layout_rules.log
	@grep -q 'NOTE  bad/track_ends  rules that stock blocks break too, not judged: M5.S.3e 1 (first at (0.035, 20.000) um), M7.S.3e 1 (first at (0.047, 10.000) um), M7.S.5e 1 (first at (0.064, 49.980) um), M8.S.3e 1 (first at (1.000, 30.040) um)$$' $(CHECK_BUILD)/bad/layout_rules.log
	@echo "layout_rules: the line-end gaps fail as well, the gaps on adjacent tracks are counted, and no twin is flagged"
	$(call check_expect_failure,layout_rules_no_stock,FAIL  bad/input  the stock rules can.t be read,\
	  PATH=$(dir $(RULES_PYTHON)) $(RULES_PYTHON) scripts/checks/layout_rules.py -gds $(CHECK_BUILD)/bad/layout_rules.gds \
	  -top BAD -name bad -out $(CHECK_BUILD)/bad/layout_rules_no_stock)
	$(call check_expect_failure,layout_rules_missing,FAIL  bad/input  no GDS,\
	  python3 scripts/checks/layout_rules.py -gds $(CHECK_BUILD)/bad/no_such.gds -top BAD -name bad \
	  -out $(CHECK_BUILD)/bad/layout_rules_missing)
