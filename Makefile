LEVEL ?= window_bank
THREADS ?= 4
# The flow's stages run at a pinned thread count for each level, since a run repeats exactly only
# at the same count and the count is part of each stage's stamp. THREADS serves the checks.
STAGE_THREADS_window_bank ?= 8
STAGE_THREADS_window_engine ?= 8
ROUTE_THREADS_window_bank ?= 8
ROUTE_THREADS_window_engine ?= 12
# The top's router stops after ten passes, so that a run ends within a working day. At depth 21 it
# took 5 h 47 min for 18 passes and kept 69 markers from the 16th on, and the tenth had 395.
ROUTE_PASSES_window_engine ?= 10
route_passes = $(if $(ROUTE_PASSES_$(1)),ROUTE_PASSES=$(ROUTE_PASSES_$(1)))
# ECO_REPAIR=0 passes a routed database on unrepaired.
ECO_REPAIR ?= 1
# The bank's views come from its final database, or from place or cts to start the top early.
ABSTRACT_STAGE ?= final
BUILD ?= build
DESIGNS ?= designs
CONSTRAINTS ?= constraints

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_ROOT := $(BUILD)
# ABC hangs under a long TMPDIR.
export TMPDIR := /tmp

BANK := $(BUILD)/window_bank
TOP := $(BUILD)/window_engine
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
stage_openroad = openroad -no_init -no_splash -exit -threads $(STAGE_THREADS_$(1))
TOOL_VERSIONS := $(shell yosys -V; openroad -version)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: all bank bank-views top synth outline floorplan pdn place cts global-route route eco final check-floorplan check-floorplan-bank \
  check-floorplan-top check-floorplan-case model bench ci pictures layout-pictures scan-sim clean FORCE

all: bank top

# LEVELS
bank: $(BANK)/reports/place_summary.txt $(BANK)/final.odb bank-views
bank-views: $(BANK)/window_bank.lef $(BANK)/window_bank_slow.lib $(BANK)/window_bank_typical.lib \
  $(BANK)/window_bank_fast.lib
top: $(TOP)/reports/place_summary.txt $(TOP)/final.odb

synth: $(BUILD)/$(LEVEL)/synth.v
outline: $(TOP)/outline.tcl
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
pdn: $(BUILD)/$(LEVEL)/pdn.odb
place: $(BUILD)/$(LEVEL)/reports/place_summary.txt
cts: $(BUILD)/$(LEVEL)/cts.odb
global-route: $(BUILD)/$(LEVEL)/global_route.odb
route: $(BUILD)/$(LEVEL)/route.odb
eco: $(BUILD)/$(LEVEL)/eco.odb
final: $(BUILD)/$(LEVEL)/final.odb

# STAGE RUNS
# $(call run,LEVEL,STAGE,COMMAND) logs the tool to logs/STAGE.log and keeps the wall time.
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(($$(date +%s) - start)) s" > $(BUILD)/$(1)/logs/$(2).time
endef

level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) DESIGN_JSON=$(DESIGNS)/$(1).json \
  SDC_FILE=$(CONSTRAINTS)/$(1)_func.sdc
settings = flow/platform.tcl flow/settings/die.tcl flow/settings/$(1).tcl flow/settings/$(1)_rc.tcl
late_settings = $(call settings,$(1)) flow/settings/$(1)_late.tcl
sdc_files = $(CONSTRAINTS)/$(1)_func.sdc $(wildcard $(CONSTRAINTS)/$(1)_common.sdc)

# STAMPS
# Each stage depends on a stamp that is rewritten only when the digest of the stage's inputs
# changes, so that a restored build tree with a fresh checkout reruns only what changed.
stamp = tclsh flow/stamp.tcl $@ -value "$(TOOL_VERSIONS)"

$(BUILD)/%/stamps/synth.hash: FORCE
	@$(stamp) flow/synth.tcl $(call settings,$*) -json $(DESIGNS)/$*.json

$(TOP)/stamps/outline.hash: $(BANK)/synth.v $(TOP)/synth.v FORCE
	@$(stamp) flow/outline.tcl flow/platform.tcl flow/settings/*.tcl \
	  $(BANK)/reports/synth_area.txt $(TOP)/reports/synth_area.txt

$(BUILD)/%/stamps/floorplan.hash: $(BUILD)/%/synth.v $(TOP)/outline.tcl FORCE
	@$(stamp) flow/floorplan.tcl flow/scan_swap.tcl flow/open.tcl $(call settings,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/pdn.hash: $(BUILD)/%/floorplan.odb FORCE
	@$(stamp) flow/pdn.tcl flow/open.tcl $(call settings,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/place.hash: $(BUILD)/%/pdn.odb FORCE
	@$(stamp) -value "threads $(STAGE_THREADS_$*)" flow/place.tcl flow/scan_stitch.tcl flow/open.tcl $(call settings,$*) \
	  $(call sdc_files,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/cts.hash: $(BUILD)/%/place.odb FORCE
	@$(stamp) -value "threads $(STAGE_THREADS_$*)" flow/cts.tcl $(if $(filter window_engine,$*),flow/trunk.tcl) flow/open.tcl $(call late_settings,$*) \
	  $(call sdc_files,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/global_route.hash: $(BUILD)/%/cts.odb FORCE
	@$(stamp) -value "threads $(STAGE_THREADS_$*)" flow/global_route.tcl flow/open.tcl $(call late_settings,$*) \
	  $(call sdc_files,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/route.hash: $(BUILD)/%/global_route.odb FORCE
	@$(stamp) -value "$(strip threads $(ROUTE_THREADS_$*) $(call route_passes,$*))" flow/detail_route.tcl flow/open.tcl $(call late_settings,$*) \
	  $(filter-out FORCE,$^)

$(BUILD)/%/stamps/eco.hash: $(BUILD)/%/route.odb FORCE
	@$(stamp) -value "$(strip threads $(ROUTE_THREADS_$*) $(call route_passes,$*) repair $(ECO_REPAIR))" flow/eco.tcl flow/route_spef.tcl flow/extract.tcl flow/open.tcl \
	  $(call late_settings,$*) $(call sdc_files,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/finish.hash: $(BUILD)/%/eco.odb FORCE
	@$(stamp) flow/finish.tcl flow/gds.sh flow/open.tcl $(call late_settings,$*) $(filter-out FORCE,$^)

$(BUILD)/%/stamps/report.hash: $(BUILD)/%/place.odb FORCE
	@$(stamp) flow/report.tcl flow/open.tcl $(call settings,$*) $(call sdc_files,$*) $(filter-out FORCE,$^)

$(BANK)/stamps/abstract.hash: $(BANK)/$(ABSTRACT_STAGE).odb FORCE
	@$(stamp) -value "stage $(ABSTRACT_STAGE)" flow/abstract.tcl flow/extract.tcl flow/open.tcl $(call late_settings,window_bank) \
	  $(call sdc_files,window_bank) $(filter-out FORCE,$^)

# The top reads the bank's abstract at its floorplan, the bank's timing views at placement and
# the bank's layout when it is streamed.
$(TOP)/stamps/floorplan.hash: $(BANK)/window_bank.lef
$(TOP)/stamps/finish.hash: $(BANK)/final.gds $(BANK)/window_bank.lef
$(TOP)/stamps/place.hash: $(BANK)/window_bank_slow.lib $(BANK)/window_bank_fast.lib
$(TOP)/stamps/report.hash: $(BANK)/window_bank_slow.lib $(BANK)/window_bank_fast.lib
$(TOP)/stamps/cts.hash $(TOP)/stamps/global_route.hash $(TOP)/stamps/eco.hash: $(BANK)/window_bank_slow.lib \
  $(BANK)/window_bank_fast.lib

# STAGES
$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth.hash
	$(call run,$*,synth,$(call level_env,$*) yosys -c flow/synth.tcl)

# Bank and strip outlines come from both levels' synthesized area.
$(TOP)/outline.tcl: $(TOP)/stamps/outline.hash
	$(call run,window_engine,outline,tclsh flow/outline.tcl)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan.hash
	$(call run,$*,floorplan,$(call level_env,$*) $(call stage_openroad,$*) flow/floorplan.tcl)

$(BUILD)/%/pdn.odb: $(BUILD)/%/stamps/pdn.hash
	$(call run,$*,pdn,$(call level_env,$*) $(call stage_openroad,$*) flow/pdn.tcl)

$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place.hash
	$(call run,$*,place,$(call level_env,$*) $(call stage_openroad,$*) flow/place.tcl)

$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts.hash
	$(call run,$*,cts,$(call level_env,$*) $(call stage_openroad,$*) flow/cts.tcl)

$(BUILD)/%/global_route.odb: $(BUILD)/%/stamps/global_route.hash
	$(call run,$*,global_route,$(call level_env,$*) $(call stage_openroad,$*) flow/global_route.tcl)

$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route.hash
	$(call run,$*,route,$(call level_env,$*) $(call route_passes,$*) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS_$*) \
	  flow/detail_route.tcl)

# The last violations of the routed database are repaired against its extracted parasitics.
$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco.hash
	$(call run,$*,extract,$(call level_env,$*) $(call stage_openroad,$*) flow/route_spef.tcl)
	$(call run,$*,eco,$(call level_env,$*) $(call route_passes,$*) ECO_REPAIR=$(ECO_REPAIR) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS_$*) flow/eco.tcl)

# The DEF and the GDS are streamed from the same database.
$(BUILD)/%/final.odb: $(BUILD)/%/stamps/finish.hash
	$(call run,$*,finish,$(call level_env,$*) $(call stage_openroad,$*) flow/finish.tcl)
	$(call run,$*,gds,flow/gds.sh $* $(BUILD)/$*)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb ;

$(BUILD)/%/reports/place_summary.txt: $(BUILD)/%/stamps/report.hash
	$(call run,$*,report,$(call level_env,$*) STAGE=place $(call stage_openroad,$*) flow/report.tcl)

# BANK ABSTRACTS
$(BANK)/window_bank.lef: $(BANK)/stamps/abstract.hash
	$(call run,window_bank,abstract_lef,$(call level_env,window_bank) VIEW=lef ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  $(OPENROAD) flow/abstract.tcl)

$(BANK)/window_bank_%.lib: $(BANK)/stamps/abstract.hash
	$(call run,window_bank,abstract_$*,$(call level_env,window_bank) VIEW=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  $(OPENROAD) flow/abstract.tcl)

# WIRE CALIBRATION
# Fits the flow's wire resistance and capacitance to a routed build of a level, from its wires and
# its extracted parasitics (written by the eco stage), and writes flow/settings/LEVEL_rc.tcl. The
# file is committed, so the flow never reads a build to set its own estimates.
.PHONY: rc-calibration
rc-calibration:
	@mkdir -p $(BUILD)/$(LEVEL)/calibration
	openroad -python -no_splash -exit scripts/rc/wire_lengths.py $(BUILD)/$(LEVEL)/route.odb \
	  $(BUILD)/$(LEVEL)/calibration/wires.txt > $(BUILD)/$(LEVEL)/calibration/wires.log 2>&1
	python3 scripts/rc/calibrate.py $(LEVEL) $(BUILD)/$(LEVEL)/calibration/wires.txt $(BUILD)/$(LEVEL)/route.spef \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl flow/settings/$(LEVEL)_rc.tcl

# CHECKS
check-floorplan: $(BANK)/place.odb $(TOP)/place.odb
	@status=0; \
	for level in window_bank window_engine; do \
	  LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

check-floorplan-bank: $(BANK)/place.odb
	LEVEL=window_bank $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/place.odb
	LEVEL=window_engine $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a bank floorplan with a macro turned by 90 degrees.
check-floorplan-case:
	@mkdir -p $(BUILD)/flow
	@if LEVEL=window_bank CHECK_DEF=tests/cases/rotated_macro.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/flow/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep "FAIL  window_bank/orientation" $(BUILD)/flow/check_floorplan_case.log

# MODELS AND BENCH
model:
	$(MAKE) -C model

bench:
	tclsh flow/bench.tcl $(DESIGNS)/window_engine.json $(TOP)/bench $(THREADS)

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BANK) $(TOP)

FORCE:

# MORE TARGETS
-include mk/*.mk

# PICTURES
# Placement pictures, one colour per unit's registers, for the documents. The upright top is drawn
# narrower than the bank.
pictures: $(BANK)/place.odb $(TOP)/place.odb
	@mkdir -p doc/images $(BUILD)/pictures
	for level in window_bank window_engine; do \
	  PICTURE_DB=$(BUILD)/$$level/place.odb PICTURE_DUMP=$(BUILD)/pictures/$$level.txt \
	    $(OPENROAD) flow/picture_dump.tcl > $(BUILD)/pictures/$$level.log 2>&1 || exit 1; \
	  $${PYTHON_EXE:-python3} flow/picture.py $(BUILD)/pictures/$$level.txt doc/images/$${level}_place.png \
	    $$(if [ $$level = window_engine ]; then echo 450; else echo 600; fi) || exit 1; \
	done

# Routed floorplan pictures from each level's GDS: die, bank and register-file outlines over M6 to M9.
# The top's picture is drawn from the released top, which the release 1.3 ECO writes.
layout-pictures: $(BANK)/final.gds $(ECO13_TOP)/final.gds
	@mkdir -p doc/images
	for level in window_bank window_engine; do \
	  gds=$(BANK)/final.gds; if [ $$level = window_engine ]; then gds=$(ECO13_TOP)/final.gds; fi; \
	  klayout -zz -rd gds=$$gds -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef \
	    -rd png=doc/images/$${level}_routed.png -rd width=$$(if [ $$level = window_engine ]; then echo 450; else echo 600; fi) \
	    -r flow/layout_picture.py || exit 1; \
	done

# SCAN SHIFT SIMULATION
# Shifts a random pattern through every chain of a netlist (the top's through the banks), placed or
# final (SCAN_STAGE=final). Like the checks it names no flow output, so it runs on a build folder
# that holds only the netlists and chain reports, and a missing one fails inside the script.
SCAN_STAGE ?= place
scan_blocks = $(if $(filter window_engine,$(LEVEL)),-block window_bank=$(BANK)/$(SCAN_STAGE).v)

scan-sim:
	tclsh scripts/scan_shift_sim $(LEVEL) -build $(BUILD) -netlist $(BUILD)/$(LEVEL)/$(SCAN_STAGE).v $(scan_blocks)
