# RELEASE 1.2 ECO
# Release 1.1's RTL, bench and flow stay as they are, so that make still rebuilds its databases.
# The ECO's RTL and bench changes are the patches in eco/, applied to a copy of rtl/ and tb/ in
# $(ECO)/src, and the ECO's layout is a scripted change of release 1.1's routed top. $(ECO) mirrors
# a build folder (window_engine beside a link to window_bank), so that the checks and simulations
# run on the changed top with BUILD=$(ECO).
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC)/applied.txt

$(ECO)/stamps/src.hash: FORCE
	@mkdir -p $(@D)
	@$(stamp) $(ECO_PATCHES) $(shell find rtl tb -type f | sort)

# PATCHED SOURCES
$(ECO_SRC)/applied.txt: $(ECO)/stamps/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@

eco-bench: $(ECO_SRC)/applied.txt
	tclsh flow/bench.tcl eco/window_engine.json $(ECO)/bench $(THREADS)

# RESYNTHESIS
# The patched RTL is synthesized as the flow synthesizes the top. The netlist is what the sign-off
# command proves the changed layout equal to, and no layout is built from it.
ECO_TOP := $(ECO)/window_engine

$(ECO)/stamps/synth.hash: $(ECO_SRC)/applied.txt FORCE
	@$(stamp) flow/synth.tcl $(call settings,window_engine) eco/window_engine.json $(ECO_SRC)/applied.txt

$(ECO)/synth/synth.v: $(ECO)/stamps/synth.hash
	@mkdir -p $(@D)/logs
	@echo "eco: synth"
	@LEVEL=window_engine BUILD_DIR=$(@D) DESIGN_JSON=eco/window_engine.json yosys -c flow/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }

# FUNCTIONAL ECO
# Release 1.1's final top, its extraction and its chain report are the start. The stage writes the
# changed top to $(ECO_TOP) under the flow's final names.
$(ECO)/window_bank:
	@mkdir -p $(ECO)
	ln -sfn ../window_bank $@

$(ECO_TOP)/stamps/functional.hash: $(TOP)/final.odb $(TOP)/eco.spef FORCE
	@mkdir -p $(@D)
	@$(stamp) -value "threads $(ROUTE_THREADS_window_engine)" flow/eco_functional.tcl flow/extract.tcl flow/open.tcl \
	  $(call late_settings,window_engine) $(call sdc_files,window_engine) $(filter-out FORCE,$^)

$(ECO_TOP)/eco_routed.odb: $(ECO_TOP)/stamps/functional.hash | $(ECO)/window_bank
	$(call run,eco/window_engine,functional,$(call level_env,window_engine) BUILD_ROOT=$(ECO) START_DB=$(TOP)/final.odb \
	  START_SPEF=$(TOP)/eco.spef ECO_LOG=$(ECO_TOP)/logs/functional.log \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS_window_engine) flow/eco_functional.tcl)

$(ECO_TOP)/stamps/finish.hash: $(ECO_TOP)/eco_routed.odb $(TOP)/reports/scan_chains.txt FORCE
	@$(stamp) flow/eco_finish.tcl flow/extract.tcl flow/open.tcl flow/gds.sh $(call late_settings,window_engine) \
	  $(call sdc_files,window_engine) $(ECO_TOP)/reports/eco_functional.txt $(filter-out FORCE,$^)

$(ECO_TOP)/final.odb: $(ECO_TOP)/stamps/finish.hash
	$(call run,eco/window_engine,finish,$(call level_env,window_engine) BUILD_ROOT=$(ECO) \
	  START_CHAINS=$(TOP)/reports/scan_chains.txt $(call stage_openroad,window_engine) flow/eco_finish.tcl)
	$(call run,eco/window_engine,gds,flow/gds.sh window_engine $(ECO_TOP))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb ;

.PHONY: eco-synth eco-functional
eco-synth: $(ECO)/synth/synth.v
eco-functional: $(ECO_TOP)/final.odb $(ECO)/synth/synth.v
