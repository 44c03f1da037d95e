# HAND-OFF VIEWS
# The views that chip integration takes, in build/handoff/LEVEL, made from the final databases alone.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := window_bank window_engine
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture bist
HANDOFF_STA := sta -no_init -no_splash -exit -threads $(THREADS)

# The top's views are taken from HANDOFF_TOP_DIR, a folder laid out like build/window_engine, so
# that an ECO'd top (make handoff HANDOFF_TOP_DIR=build/eco/window_engine) is handed off the same way.
HANDOFF_TOP_DIR ?= $(TOP)
handoff_source = $(if $(filter window_engine,$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(1))
handoff_top_env = $(filter-out BUILD_DIR=%,$(call level_env,window_engine)) BUILD_DIR=$(HANDOFF_TOP_DIR)

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_records = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(1)_$(mode).txt)
handoff_reports = $(addprefix $(HANDOFF)/readback/$(1)/,lef.txt gds.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),timing_$(corner)_$(mode).txt)))

.PHONY: handoff handoff-bad-inputs

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.txt)

# COPIES
# The layout and the netlist go over as the flow and sign-off have them.
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_source,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call handoff_source,$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(1))/final.v $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# FLAT CONSTRAINTS
# The mode's constraints are read over the final database and the hand-off parasitics at all three
# corners, as the flow and sign-off read them, and written back by the timer as plain SDC with
# every reference pin, case analysis pin and exception object named. The record beside it keeps
# the worst slack at each corner and the reference pins' arrivals for the read-back and the manifest.
# $(call handoff_constraints,LEVEL,BLOCK VIEWS)
define handoff_constraints
$(HANDOFF)/$(1)/$(1)_%.sdc: $(CONSTRAINTS)/$(1)_%.sdc $(wildcard $(CONSTRAINTS)/$(1)_common.sdc) \
  $(call handoff_source,$(1))/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(2) \
  flow/handoff_sdc.tcl flow/handoff_liberty.tcl flow/platform.tcl flow/settings/$(1).tcl
	@mkdir -p $(HANDOFF)/sdc
	$$(call run,handoff,$(1)_$$*_sdc,LEVEL=$(1) MODE=$$* HANDOFF_DIR=$(HANDOFF) DATABASE=$(call handoff_source,$(1))/final.odb \
	  SDC_FILE=$$< FLAT_SDC=$$@ RECORD=$(HANDOFF)/sdc/$(1)_$$*.txt $(OPENROAD) flow/handoff_sdc.tcl)

$(HANDOFF)/sdc/$(1)_%.txt: $(HANDOFF)/$(1)/$(1)_%.sdc ;
endef
$(eval $(call handoff_constraints,window_bank,))
$(eval $(call handoff_constraints,window_engine,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/window_bank/window_bank_$(corner).lib)))

# BANK VIEWS
# The top's flow and sign-off read the bank through build/window_bank's abstract and Liberty views,
# so exactly those files go over, with the extractions that the Liberty views were written from.
$(HANDOFF)/window_bank/window_bank.lef: $(BANK)/window_bank.lef
	@test "$(ABSTRACT_STAGE)" = final || { echo "the bank's views come from $(ABSTRACT_STAGE).odb, not final.odb"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/window_bank/window_bank_%.lib: $(BANK)/window_bank_%.lib $(HANDOFF)/window_bank/window_bank.lef
	cp $< $@

$(HANDOFF)/window_bank/window_bank_%.spef: $(BANK)/window_bank_%.lib $(HANDOFF)/window_bank/window_bank.lef
	cp $(BANK)/abstract_$*.spef $@

# TOP VIEWS
# One OpenROAD session for each corner's Liberty view, with the banks' view of that corner.
$(HANDOFF)/window_engine/window_engine.lef: $(HANDOFF_TOP_DIR)/final.odb flow/handoff.tcl
	$(call run,handoff,window_engine_lef,$(handoff_top_env) VIEW=lef HANDOFF_DIR=$(@D) $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/window_engine/window_engine_%.lib: $(HANDOFF_TOP_DIR)/final.odb $(BANK)/window_bank_%.lib flow/handoff.tcl flow/extract.tcl \
  flow/open.tcl $(call late_settings,window_engine) $(call sdc_files,window_engine)
	$(call run,handoff,window_engine_$*,$(handoff_top_env) VIEW=$* HANDOFF_DIR=$(@D) $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/window_engine/window_engine_%.spef: $(HANDOFF)/window_engine/window_engine_%.lib ;

# READ-BACK
# OpenROAD reads the abstract against the final database, KLayout reads the GDS against the
# abstract, and sta reads the Liberty views, netlist, SPEF and flat SDC together for each corner
# and mode, and compares its worst slack with the record of the original constraints. A check
# that fails, or cannot run, stops the target and removes the manifests.
# $(call handoff_check,COMMAND)
define handoff_check
	@mkdir -p $(@D)
	@$(1) > $(basename $@).log 2>&1; status=$$?; \
	grep '^FAIL' $(basename $@).log; \
	echo "$(patsubst $(HANDOFF)/readback/%.txt,%,$@): $$(grep -c '^PASS' $(basename $@).log) passed"; \
	if [ $$status -ne 0 ]; then \
	  rm -f $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.txt); \
	  echo "FAIL  $@ (exit $$status, see $(basename $@).log)"; exit 1; fi
endef

handoff_corner = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))

# $(call handoff_readback,LEVEL,BLOCK VIEWS)
define handoff_readback
$(HANDOFF)/readback/$(1)/lef.txt: $(HANDOFF)/$(1)/$(1).lef $(call handoff_source,$(1))/final.odb $(2) \
  scripts/checks/handoff_layout.tcl scripts/checks/common.tcl
	$$(call handoff_check,CHECK_ARGS="-level $(1) -directory $(HANDOFF) -odb $(call handoff_source,$(1))/final.odb \
	  -report $$@" $(OPENROAD) scripts/checks/handoff_layout.tcl)

$(HANDOFF)/readback/$(1)/gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef scripts/checks/handoff_gds.py
	$$(call handoff_check,klayout -zz -rd level=$(1) -rd directory=$(HANDOFF) -rd report=$$@ -r scripts/checks/handoff_gds.py)

$(HANDOFF)/readback/$(1)/timing_%.txt: $(call handoff_views,$(1)) $(call handoff_records,$(1)) $(2) \
  scripts/checks/handoff_timing.tcl scripts/checks/common.tcl flow/handoff_liberty.tcl
	$$(call handoff_check,CHECK_ARGS="-level $(1) -corner $$(call handoff_corner,$$*) -mode $$(call handoff_mode,$$*) \
	  -directory $(HANDOFF) -original $(HANDOFF)/sdc/$(1)_$$(call handoff_mode,$$*).txt -report $$@" \
	  $(HANDOFF_STA) scripts/checks/handoff_timing.tcl)

$(HANDOFF)/$(1)/readback.txt: $(call handoff_reports,$(1))
	@cat $$^ > $$@

$(HANDOFF)/$(1)/manifest.txt: $(call handoff_views,$(1)) $(HANDOFF)/$(1)/readback.txt flow/handoff_manifest.tcl
	@tclsh flow/handoff_manifest.tcl $(1) $(HANDOFF)/$(1) $(call handoff_source,$(1))/final.odb $(HANDOFF)/sdc
	@echo "$(1): $$$$(grep -c '^PASS' $(HANDOFF)/$(1)/readback.txt) read-back items passed, see $$@"
endef
$(eval $(call handoff_readback,window_bank,))
$(eval $(call handoff_readback,window_engine,$(call handoff_views,window_bank)))

# BAD INPUTS
# Each case links the bank's hand-off views into a folder of its own, damages one of them, and
# the read-back must fail on it for that reason. The writer of the flat SDC must stop on a
# constraint that matches nothing.
HANDOFF_BAD := $(HANDOFF)/bad
handoff_bad_folder = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)/window_bank && \
  ln -s $(abspath $(call handoff_views,window_bank)) $(HANDOFF_BAD)/$(1)/window_bank/ && rm $(HANDOFF_BAD)/$(1)/window_bank/$(2)
handoff_bad_timing = CHECK_ARGS="-level window_bank -corner slow -mode func -directory $(HANDOFF_BAD)/$(1) \
  -original $(HANDOFF)/sdc/window_bank_func.txt -report $(HANDOFF_BAD)/$(1)/timing.txt" $(HANDOFF_STA) \
  scripts/checks/handoff_timing.tcl
handoff_good_bank = $(HANDOFF)/window_bank/window_bank

handoff-bad-inputs: $(call handoff_views,window_bank) $(HANDOFF)/sdc/window_bank_func.txt $(BANK)/final.odb
	@$(call handoff_bad_folder,liberty,window_bank_slow.lib)
	@head -n $$(($$(wc -l < $(handoff_good_bank)_slow.lib) / 2)) $(handoff_good_bank)_slow.lib > $(HANDOFF_BAD)/liberty/window_bank/window_bank_slow.lib
	$(call check_expect_failure,handoff_liberty,FAIL  handoff/window_bank/slow/func/liberty .*syntax error,$(call handoff_bad_timing,liberty))
	@$(call handoff_bad_folder,netlist,window_bank.v)
	@sed '0,/^ *BUFx2_ASAP7_75t_L /s//  BUFx2_ASAP7_75t_Q /' $(handoff_good_bank).v > $(HANDOFF_BAD)/netlist/window_bank/window_bank.v
	$(call check_expect_failure,handoff_netlist,FAIL  handoff/window_bank/slow/func/netlist .*BUFx2_ASAP7_75t_Q not found,\
	  $(call handoff_bad_timing,netlist))
	@$(call handoff_bad_folder,constraints,window_bank_func.sdc)
	@{ cat $(handoff_good_bank)_func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } > $(HANDOFF_BAD)/constraints/window_bank/window_bank_func.sdc
	$(call check_expect_failure,handoff_constraints,FAIL  handoff/window_bank/slow/func/sdc .*port .no_such_port. not found,\
	  $(call handoff_bad_timing,constraints))
	@$(call handoff_bad_folder,sourcing,window_bank_func.sdc)
	@{ cat $(handoff_good_bank)_func.sdc; echo 'source $(HANDOFF_BAD)/sourcing/window_bank/window_bank_common.sdc'; } > $(HANDOFF_BAD)/sourcing/window_bank/window_bank_func.sdc
	$(call check_expect_failure,handoff_sourcing,FAIL  handoff/window_bank/slow/func/sdc_plain .*first: line [0-9]* source,\
	  $(call handoff_bad_timing,sourcing))
	@grep -q 'FAIL  handoff/window_bank/slow/func/sdc .*window_bank_common.sdc' $(CHECK_BUILD)/bad/handoff_sourcing.log
	@echo "handoff_sourcing: the read of the missing file fails as well"
	@$(call handoff_bad_folder,timing,window_bank_func.sdc)
	@sed 's/^set_clock_uncertainty -setup 35.000000 /set_clock_uncertainty -setup 37.000000 /' $(handoff_good_bank)_func.sdc \
	  > $(HANDOFF_BAD)/timing/window_bank/window_bank_func.sdc
	$(call check_expect_failure,handoff_timing,FAIL  handoff/window_bank/slow/func/same_timing .*setup [0-9.-]* against,\
	  $(call handoff_bad_timing,timing))
	@rm -rf $(HANDOFF_BAD)/writer && mkdir -p $(HANDOFF_BAD)/writer && cp $(CONSTRAINTS)/window_bank_common.sdc $(HANDOFF_BAD)/writer/
	@{ cat $(CONSTRAINTS)/window_bank_func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } > $(HANDOFF_BAD)/writer/window_bank_func.sdc
	$(call check_expect_failure,handoff_writer,window_bank_func.sdc: .*port .no_such_port. not found,\
	  LEVEL=window_bank MODE=func HANDOFF_DIR=$(HANDOFF) DATABASE=$(BANK)/final.odb SDC_FILE=$(HANDOFF_BAD)/writer/window_bank_func.sdc \
	  FLAT_SDC=$(HANDOFF_BAD)/writer/flat.sdc RECORD=$(HANDOFF_BAD)/writer/record.txt $(OPENROAD) flow/handoff_sdc.tcl)
	@$(call handoff_bad_folder,abstract,window_bank.lef)
	@sed '/^  PIN bist_done$$/,/^  END bist_done$$/d' $(handoff_good_bank).lef > $(HANDOFF_BAD)/abstract/window_bank/window_bank.lef
	$(call check_expect_failure,handoff_abstract,FAIL  handoff/window_bank/lef/pins .*bist_done missing,\
	  CHECK_ARGS="-level window_bank -directory $(HANDOFF_BAD)/abstract -odb $(BANK)/final.odb \
	  -report $(HANDOFF_BAD)/abstract/lef.txt" $(OPENROAD) scripts/checks/handoff_layout.tcl)
	@$(call handoff_bad_folder,layout,window_bank.gds)
	@head -c $$(($$(stat -c %s $(handoff_good_bank).gds) / 2)) $(handoff_good_bank).gds > $(HANDOFF_BAD)/layout/window_bank/window_bank.gds
	$(call check_expect_failure,handoff_layout,FAIL  handoff/window_bank/gds/read .*Unexpected end-of-file,\
	  klayout -zz -rd level=window_bank -rd directory=$(HANDOFF_BAD)/layout -rd report=$(HANDOFF_BAD)/layout/gds.txt \
	  -r scripts/checks/handoff_gds.py)
