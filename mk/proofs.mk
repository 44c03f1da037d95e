# PROOFS
# SBY runs on the RTL outside CI. Each task must end in the status and for the reason given here,
# and sby reports an error or a timeout with another status, which fails the target. The .sby
# files name their sources from the repository's top, so sby must run there.
PROOF_BUILD ?= $(BUILD)/proofs
PROOF_BUFFER := tests/proofs/header_buffer_credit.sby
PROOF_PASSED := DONE (PASS, rc=0)

.PHONY: proof-buffer

# $(call proof_task,TASK,EXPECTED LINE)
define proof_task
	@echo "header_buffer_credit: $(1)"
	@log=$(PROOF_BUILD)/header_buffer_$(1).log; \
	sby -f -d $(PROOF_BUILD)/header_buffer_$(1) $(PROOF_BUFFER) $(1) > $$log 2>&1; status=$$?; \
	grep -E 'summary: +(engine_|reached|unreached|failed|header_buffer)|DONE|ERROR' $$log | sed 's/^SBY [^]]*] *\(summary: *\)*/  /'; \
	if [ $$status -ne 0 ]; then echo "header_buffer_credit $(1): FAIL (sby exit $$status, see $$log)"; exit 1; fi; \
	grep -q -- '$(2)' $$log || { echo "header_buffer_credit $(1): FAIL (no '$(2)' in $$log)"; exit 1; }; \
	echo "header_buffer_credit $(1): as required, $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$log) s"
endef

# The prove task must pass with the count of bank_link, and the reach task must fill entry 15.
# The overfill task gives the loop one credit more than that count, and sby returns 0 only if the
# fill bound fails. The pin_rule task leaves the bank pins free and holds them to the rule of the
# Interface document.
proof-buffer:
	@command -v sby > /dev/null || { echo "sby not found"; exit 1; }
	@mkdir -p $(PROOF_BUILD)
	$(call proof_task,prove,$(PROOF_PASSED))
	$(call proof_task,reach,reached cover statement header_buffer_credit.entry_15_valid )
	$(call proof_task,overfill,failed assertion header_buffer_credit.fill_bound )
	$(call proof_task,pin_rule,$(PROOF_PASSED))

# DONE STORE IN LEGAL USE
# Each harness keeps the watched group's done bits as a mutant would and must show them equal to the
# design's at every read. The sweep and clear tasks must pass, the tasks that drop the rule of legal
# use must fail on that read, and the covers must be reached.
PROOF_DONE := tests/proofs/done_store_legal.sby

.PHONY: proof-done

# $(call done_task,TASK,EXPECTED LINE)
define done_task
	@echo "done_store_legal: $(1)"
	@log=$(PROOF_BUILD)/done_store_$(1).log; \
	sby -f -d $(PROOF_BUILD)/done_store_$(1) $(PROOF_DONE) $(1) > $$log 2>&1; status=$$?; \
	grep -E 'summary: +(engine_|reached|unreached|failed|done_store)|DONE|ERROR' $$log | sed 's/^SBY [^]]*] *\(summary: *\)*/  /'; \
	if [ $$status -ne 0 ]; then echo "done_store_legal $(1): FAIL (sby exit $$status, see $$log)"; exit 1; fi; \
	grep -q -- '$(2)' $$log || { echo "done_store_legal $(1): FAIL (no '$(2)' in $$log)"; exit 1; }; \
	echo "done_store_legal $(1): as required, $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$log) s"
endef

proof-done:
	@command -v sby > /dev/null || { echo "sby not found"; exit 1; }
	@mkdir -p $(PROOF_BUILD)
	$(call done_task,sweep,$(PROOF_PASSED))
	$(call done_task,sweep_skipped,failed assertion done_store_sweep.read_equal )
	$(call done_task,sweep_reach,reached cover statement done_store_sweep.sweep_repairs )
	$(call done_task,clear,$(PROOF_PASSED))
	$(call done_task,clear_unfenced,failed assertion done_store_clear.read_equal )
	$(call done_task,clear_reach,reached cover statement done_store_clear.clear_of_other )
