# MANUFACTURER IDENTITY
# A metal-only change of the released top (release 1.3): each IDCODE bit 11:1 that MANUFACTURER sets
# moves to its strap's TIEHI cell. The RTL that the result is proved against is the released top's
# patched copy with MANUFACTURER set in window_pkg, so that sign-off compares like with like.
MANUFACTURER ?= 0x000
IDENTITY := $(BUILD)/identity
# Six strap nets reroute in one pass, and fewer router threads keep its memory below half the machine's.
IDENTITY_THREADS ?= 6
IDENTITY_TOP := $(IDENTITY)/window_engine
manufacturer_bits = $(shell printf "11'h%03X" $$(($(MANUFACTURER))))

$(IDENTITY)/stamps/src.hash: $(ECO13_SRC)/applied.txt FORCE
	@mkdir -p $(@D)
	@$(stamp) -value "manufacturer $(MANUFACTURER)" $(ECO13)/stamps/src.hash

$(IDENTITY)/src/applied.txt: $(IDENTITY)/stamps/src.hash
	rm -rf $(IDENTITY)/src
	mkdir -p $(IDENTITY)/src
	cp -r $(ECO13_SRC)/rtl $(ECO13_SRC)/tb $(IDENTITY)/src/
	sed -i "s/MANUFACTURER = 11'h000;/MANUFACTURER = $(manufacturer_bits);/" $(IDENTITY)/src/rtl/common/window_pkg.sv
	grep -q "MANUFACTURER = $(manufacturer_bits);" $(IDENTITY)/src/rtl/common/window_pkg.sv
	echo "manufacturer $(manufacturer_bits)" > $@

$(IDENTITY)/stamps/synth.hash: $(IDENTITY)/src/applied.txt FORCE
	@$(stamp) flow/synth.tcl $(call settings,window_engine) eco/window_engine_identity.json $(IDENTITY)/src/applied.txt

$(IDENTITY)/synth/synth.v: $(IDENTITY)/stamps/synth.hash
	@mkdir -p $(@D)/logs
	@echo "identity: synth"
	@LEVEL=window_engine BUILD_DIR=$(@D) DESIGN_JSON=eco/window_engine_identity.json yosys -c flow/synth.tcl \
	  > $(@D)/logs/synth.log 2>&1 || { tail -n 30 $(@D)/logs/synth.log; exit 1; }

$(IDENTITY)/window_bank:
	@mkdir -p $(IDENTITY)
	ln -sfn ../window_bank $@

$(IDENTITY_TOP)/stamps/identity.hash: $(ECO13_TOP)/final.odb FORCE
	@mkdir -p $(@D)
	@$(stamp) -value "manufacturer $(MANUFACTURER) threads $(IDENTITY_THREADS)" flow/eco_identity.tcl \
	  flow/open.tcl $(call late_settings,window_engine) $(filter-out FORCE,$^)

$(IDENTITY_TOP)/final.odb: $(IDENTITY_TOP)/stamps/identity.hash | $(IDENTITY)/window_bank
	$(call run,identity/window_engine,identity,$(call level_env,window_engine) BUILD_ROOT=$(IDENTITY) START_DB=$(ECO13_TOP)/final.odb \
	  MANUFACTURER=$(MANUFACTURER) openroad -no_init -no_splash -exit -threads $(IDENTITY_THREADS) flow/eco_identity.tcl)
	@mkdir -p $(IDENTITY_TOP)/reports
	cp $(ECO13_TOP)/reports/scan_chains.txt $(IDENTITY_TOP)/reports/
	$(call run,identity/window_engine,gds,flow/gds.sh window_engine $(IDENTITY_TOP))

$(IDENTITY_TOP)/final.gds: $(IDENTITY_TOP)/final.odb ;

.PHONY: idcode idcode-signoff
idcode: $(IDENTITY_TOP)/final.gds $(IDENTITY)/synth/synth.v
	@cat $(IDENTITY_TOP)/reports/eco_identity.txt

# The identity's sign-off reads the bank's verdict from build/signoff/window_bank like the top's.
idcode-signoff: idcode
	signoff run signoff/window_engine_identity.toml -j $(THREADS) --out $(IDENTITY)/signoff/window_engine $(SIGNOFF_OPTIONS)
