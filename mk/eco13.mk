# RELEASE 1.3 ECO
# The round-robin turn of the issue arbiter and the TAP's asynchronous reset, changed on release
# 1.2's routed top. Release 1.1's flow and the release 1.2 ECO stay as they are, so that make still
# rebuilds both. The patches in eco/1.3 apply to a copy of release 1.2's patched sources, and
# $(ECO13) mirrors a build folder, so that the checks run on the changed top with BUILD=$(ECO13).
ECO13 := $(BUILD)/eco13
ECO13_SRC := $(ECO13)/src
ECO13_TOP := $(ECO13)/window_engine
ECO13_RTL_PATCH := eco/1.3/rtl.patch
ECO13_BENCH_PATCH := eco/1.3/bench.patch

.PHONY: eco13-src eco13-bench eco13-bench-frozen eco13-synth eco13-functional

# PATCHED SOURCES
$(ECO13)/stamps/src.hash: $(ECO_SRC)/applied.txt FORCE
	@mkdir -p $(@D)
	@$(stamp) $(ECO13_RTL_PATCH) $(ECO13_BENCH_PATCH) $(ECO)/stamps/src.hash

$(ECO13_SRC)/applied.txt: $(ECO13)/stamps/src.hash
	rm -rf $(ECO13_SRC)
	mkdir -p $(ECO13_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO13_SRC)/
	for patch in $(ECO13_RTL_PATCH) $(ECO13_BENCH_PATCH); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO13_SRC) < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@

eco13-src: $(ECO13_SRC)/applied.txt

eco13-bench: $(ECO13_SRC)/applied.txt
	tclsh flow/bench.tcl eco/1.3/window_engine.json $(ECO13)/bench $(THREADS)

# THE NEW TESTS ON RELEASE 1.2
# The tests of both repairs run on release 1.2's RTL with the new bench, and each must fail there.
ECO13_FROZEN := $(ECO13)/frozen

$(ECO13_FROZEN)/src/applied.txt: $(ECO13)/stamps/src.hash
	rm -rf $(ECO13_FROZEN)/src
	mkdir -p $(ECO13_FROZEN)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO13_FROZEN)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO13_FROZEN)/src < $(ECO13_BENCH_PATCH)
	echo $(ECO13_BENCH_PATCH) > $@

# ECO13_FROZEN_JSON names another design file for the check's bad input, which points at the patched
# RTL, where the new tests pass (make eco13-bench-frozen-bad-input).
ECO13_FROZEN_JSON ?= eco/1.3/window_engine_frozen.json

eco13-bench-frozen: $(ECO13_FROZEN)/src/applied.txt $(ECO13_SRC)/applied.txt
	@runs=$$(grep -c '"+test=' $(ECO13_FROZEN_JSON)); \
	tclsh flow/bench.tcl $(ECO13_FROZEN_JSON) $(ECO13_FROZEN)/bench $(THREADS) > $(ECO13_FROZEN)/bench.txt; \
	status=$$?; \
	cat $(ECO13_FROZEN)/bench.txt; \
	failed=$$(grep -c '^FAIL ' $(ECO13_FROZEN)/bench.txt); \
	passed=$$(grep -c '^PASS ' $(ECO13_FROZEN)/bench.txt); \
	if [ $$runs -eq 0 ] || [ $$failed -ne $$runs ] || [ $$passed -ne 0 ] || [ $$status -ne 1 ]; then \
	  echo "FAIL eco13-bench-frozen: $$failed of $$runs new tests fail on release 1.2, all must"; exit 1; \
	fi; \
	echo "PASS eco13-bench-frozen: all $$runs new tests fail on release 1.2"

.PHONY: eco13-bench-frozen-bad-input
eco13-bench-frozen-bad-input:
	@if $(MAKE) --no-print-directory eco13-bench-frozen ECO13_FROZEN_JSON=tests/cases/eco13_frozen_bad.json \
	    > $(ECO13_FROZEN)/bad_input.txt 2>&1; then \
	  echo "FAIL eco13-bench-frozen-bad-input: the check passed on the patched RTL"; exit 1; \
	fi; \
	grep -q "^FAIL eco13-bench-frozen: 0 of 4" $(ECO13_FROZEN)/bad_input.txt || \
	  { tail -n 5 $(ECO13_FROZEN)/bad_input.txt; echo "FAIL eco13-bench-frozen-bad-input: no verdict line"; exit 1; }; \
	echo "PASS eco13-bench-frozen-bad-input: the check fails when the new tests pass"

# RESYNTHESIS
# The patched RTL is synthesized as the flow synthesizes the top. Sign-off proves the changed layout
# equal to this netlist, and no layout is built from it.
$(ECO13)/stamps/synth.hash: $(ECO13_SRC)/applied.txt FORCE
	@$(stamp) flow/synth.tcl $(call settings,window_engine) eco/1.3/window_engine.json $(ECO13)/stamps/src.hash

$(ECO13)/synth/synth.v: $(ECO13)/stamps/synth.hash
	@mkdir -p $(@D)/logs
	@echo "eco13: synth"
	@LEVEL=window_engine BUILD_DIR=$(@D) DESIGN_JSON=eco/1.3/window_engine.json yosys -c flow/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }

eco13-synth: $(ECO13)/synth/synth.v

# FUNCTIONAL ECO
# Release 1.2's final top, its extraction and its chain report are the start.
$(ECO13)/window_bank:
	@mkdir -p $(ECO13)
	ln -sfn ../window_bank $@

$(ECO13_TOP)/stamps/functional.hash: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef FORCE
	@mkdir -p $(@D)
	@$(stamp) -value "threads $(ROUTE_THREADS_window_engine)" flow/eco13_functional.tcl flow/eco_procs.tcl flow/extract.tcl \
	  flow/open.tcl $(call late_settings,window_engine) $(call sdc_files,window_engine) $(filter-out FORCE,$^)

$(ECO13_TOP)/eco_routed.odb: $(ECO13_TOP)/stamps/functional.hash | $(ECO13)/window_bank
	$(call run,eco13/window_engine,functional,$(call level_env,window_engine) BUILD_ROOT=$(ECO13) START_DB=$(ECO_TOP)/final.odb \
	  START_SPEF=$(ECO_TOP)/final.spef ECO_LOG=$(ECO13_TOP)/logs/functional.log \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS_window_engine) flow/eco13_functional.tcl)

$(ECO13_TOP)/stamps/finish.hash: $(ECO13_TOP)/eco_routed.odb $(ECO_TOP)/reports/scan_chains.txt FORCE
	@$(stamp) flow/eco13_finish.tcl flow/extract.tcl flow/open.tcl flow/gds.sh $(call late_settings,window_engine) \
	  $(call sdc_files,window_engine) $(ECO13_TOP)/reports/eco_functional.txt $(filter-out FORCE,$^)

$(ECO13_TOP)/final.odb: $(ECO13_TOP)/stamps/finish.hash
	$(call run,eco13/window_engine,finish,$(call level_env,window_engine) BUILD_ROOT=$(ECO13) \
	  START_CHAINS=$(ECO_TOP)/reports/scan_chains.txt $(call stage_openroad,window_engine) flow/eco13_finish.tcl)
	$(call run,eco13/window_engine,gds,flow/gds.sh window_engine $(ECO13_TOP))

$(ECO13_TOP)/final.gds: $(ECO13_TOP)/final.odb ;

eco13-functional: $(ECO13_TOP)/final.odb $(ECO13)/synth/synth.v

# CREDIT PROOF WITH THE PATCHED ARBITER
# The header buffer proof of release 1.1, with the issue arbiter taken from the patched copy.
.PHONY: eco13-proof-buffer
eco13-proof-buffer: $(ECO13_SRC)/applied.txt
	@mkdir -p $(ECO13)/proofs
	sed 's|^rtl/top/issue_arbiter.sv$$|$(ECO13_SRC)/rtl/top/issue_arbiter.sv|' $(PROOF_BUFFER) > $(ECO13)/proofs/header_buffer_credit.sby
	grep -q '^$(ECO13_SRC)/rtl/top/issue_arbiter.sv$$' $(ECO13)/proofs/header_buffer_credit.sby
	$(MAKE) --no-print-directory proof-buffer PROOF_BUFFER=$(ECO13)/proofs/header_buffer_credit.sby PROOF_BUILD=$(ECO13)/proofs
