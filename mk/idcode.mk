# IDCODE READ
# A TAP read of IDCODE on the top's netlist with four copies of the bank's, in Icarus with the kit's
# zero-delay cell models, built as make bist-sim builds its simulation. IDCODE_EXPECT is written as
# in the RTL (32'h25E01001) or as bare hex digits.
IDCODE_NETLIST ?= $(BUILD)/eco13/window_engine/final.v
IDCODE_BANK_NETLIST ?= $(BANK)/final.v
IDCODE_EXPECT ?= 32'h25E01001
IDCODE_WORK ?= $(BUILD)/idcode_read
IDCODE_TIMEOUT ?= 1200

idcode_hex = $(subst _,,$(patsubst 32'h%,%,$(patsubst 32'H%,%,$(IDCODE_EXPECT))))
idcode_kit = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: idcode-read idcode-read-bad-input

# READ IN FOLDER $(1), EXPECTING HEX $(2)
define idcode_read
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(IDCODE_NETLIST) $(IDCODE_BANK_NETLIST); do \
	  test -f $$file || { echo "FAIL idcode_read: no netlist $$file"; exit 1; }; \
	done
	@tclsh tb/models/kit_flavours.tcl $(1)/kit_flavours.v > /dev/null
	@iverilog -g2012 -s idcode_read_tb -o $(1)/idcode_read.vvp tb/models/macro_fault_pkg.sv tb/idcode_read_tb.sv \
	  $(IDCODE_NETLIST) $(IDCODE_BANK_NETLIST) $$(ls $(idcode_kit)/asap7sc7p5t_*.v | sort) $(idcode_kit)/empty.v \
	  $(1)/kit_flavours.v tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv > $(1)/compile.log 2>&1 \
	  || { tail -n 20 $(1)/compile.log; echo "FAIL idcode_read: the simulation did not compile, see $(1)/compile.log"; exit 1; }
	@timeout $(IDCODE_TIMEOUT) vvp -n $(1)/idcode_read.vvp +idcode_expect=$(2) > $(1)/read.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL) " $(1)/read.log; \
	if [ $$status -eq 124 ]; then echo "FAIL idcode_read: timed out after $(IDCODE_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL idcode_read: vvp ended with status $$status"; exit 1; fi; \
	if grep -q "^FAIL " $(1)/read.log; then exit 1; fi; \
	grep -q "^PASS idcode_read: [0-9a-f]* read twice" $(1)/read.log || \
	  { echo "FAIL idcode_read: no summary line in $(1)/read.log"; exit 1; }
endef

idcode-read:
	$(call idcode_read,$(IDCODE_WORK),$(idcode_hex))

# The read expects IDCODE_EXPECT with bit 28 (the version's lowest bit) inverted, and must fail on
# that mismatch alone.
idcode_wrong = $(shell printf "%08x" $$(( 0x$(idcode_hex) ^ 0x10000000 )))
idcode_hex_lower = $(shell echo $(idcode_hex) | tr A-F a-f)

idcode-read-bad-input:
	@if $(MAKE) --no-print-directory idcode-read IDCODE_EXPECT=$(idcode_wrong) IDCODE_WORK=$(IDCODE_WORK)_bad \
	  > $(BUILD)/idcode_read_bad.log 2>&1; then \
	  cat $(BUILD)/idcode_read_bad.log; echo "idcode_read passed with a wrong IDCODE"; exit 1; fi
	@grep "^FAIL idcode_read: IDCODE read $(idcode_hex_lower) after Test-Logic-Reset, expected $(idcode_wrong)" \
	  $(BUILD)/idcode_read_bad.log || \
	  { cat $(BUILD)/idcode_read_bad.log; echo "idcode_read failed for another reason"; exit 1; }
	@echo "PASS idcode-read-bad-input: a read against $(idcode_wrong) fails"
