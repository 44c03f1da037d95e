# BIST FROM THE TAP
# March C- runs from the TAP on the top's netlist with four copies of the bank's: a clean run, one
# run for each of BIST_FAULTS (macro:row) with that macro failing at that row, and trst_n and rst_n
# in mid-BIST. Like the checks, these targets name no flow output, so a missing netlist fails inside
# the script.
BIST_TOP_NETLIST ?= $(TOP)/final.v
BIST_BANK_NETLIST ?= $(BANK)/final.v
BIST_FAULTS ?= 5:100 9:40 19:77
BIST_JOBS ?= 3
BIST_WORK ?= $(BUILD)/bist_sim
BIST_PACKAGE ?= rtl/common/window_pkg.sv

.PHONY: bist-sim bist-sim-bad-input final-sims

bist-sim:
	tclsh scripts/bist_sim $(BIST_TOP_NETLIST) $(BIST_BANK_NETLIST) -work $(BIST_WORK) -faults "$(BIST_FAULTS)" \
	  -jobs $(BIST_JOBS) -package $(BIST_PACKAGE)

# The faulty run is checked against macro 18 while macro 19 fails, and must fail for that reason.
bist-sim-bad-input:
	@mkdir -p $(BUILD)/bist_sim_bad
	@if tclsh scripts/bist_sim $(BIST_TOP_NETLIST) $(BIST_BANK_NETLIST) -work $(BUILD)/bist_sim_bad/work \
	  -faults 19:77 -claims 18:77 -cases fault > $(BUILD)/bist_sim_bad/bad_input.log 2>&1; then \
	  cat $(BUILD)/bist_sim_bad/bad_input.log; echo "bist_sim passed a run that reported another macro"; exit 1; fi
	@grep "^FAIL bist_sim fault_19_77: .*macro 19 row 77 reported, macro 18 row 77 expected" $(BUILD)/bist_sim_bad/bad_input.log || \
	  { cat $(BUILD)/bist_sim_bad/bad_input.log; echo "bist_sim failed for another reason"; exit 1; }

# FINAL NETLISTS
# Scan shift through every chain of both levels, then the BIST runs.
final-sims:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim LEVEL=window_bank SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-sim LEVEL=window_engine SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory bist-sim || status=1; \
	exit $$status
