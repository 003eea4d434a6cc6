# The handoff reset bench (tb/handoff_reset_tb.sv): srst_n asserted alone between clock edges in a
# pass with priors. It must pass on the RTL and fail on release 2.1's handoff, which
# tests/handoff_reset/release-2.1.patch restores in a copy, so that a pass is the repair's own.

HANDOFF_RESET_DIR = build/handoff_reset
HANDOFF_RESET_BENCH = tb/handoff_reset_tb.sv
HANDOFF_RESET_OLD = tests/handoff_reset/release-2.1.patch
HANDOFF_RESET_TIME_LIMIT = 300

# $(call handoff_reset_run,RTL FOLDER,LOG): true when the bench passes
handoff_reset_run = timeout $(HANDOFF_RESET_TIME_LIMIT) $(call check_simulate,handoff_reset_tb,FUNCTIONAL,,$(CHECK_MODELS) \
        $(patsubst rtl/%,$(1)/%,$(yachats_tr_RTL)) $(HANDOFF_RESET_BENCH)) > $(2) 2>&1 \
    && test "$$(tail -1 $(2))" = "BENCH PASS" && ! grep -q '^BENCH FAIL' $(2)

.PHONY: handoff-reset
handoff-reset:
	@test -n "$(yachats_tr_RTL)" || { echo "no RTL files listed"; exit 1; }
	@rm -rf $(HANDOFF_RESET_DIR) && mkdir -p $(HANDOFF_RESET_DIR)/release-2.1 && status=0; \
	if $(call handoff_reset_run,rtl,$(HANDOFF_RESET_DIR)/rtl.log); then \
	    echo "RTL: pass, $$(grep -c '^INFO .* srst_n asserted' $(HANDOFF_RESET_DIR)/rtl.log) assertions judged"; \
	else \
	    echo "RTL: FAIL"; grep -m 5 -E 'BENCH FAIL|rror' $(HANDOFF_RESET_DIR)/rtl.log | cut -c1-200; status=1; \
	fi; \
	cp -r rtl $(HANDOFF_RESET_DIR)/release-2.1/; \
	if ! patch -d $(HANDOFF_RESET_DIR)/release-2.1 -p1 -s --no-backup-if-mismatch < $(HANDOFF_RESET_OLD); then \
	    echo "$(HANDOFF_RESET_OLD) does not apply"; status=1; \
	elif $(call handoff_reset_run,$(HANDOFF_RESET_DIR)/release-2.1/rtl,$(HANDOFF_RESET_DIR)/release-2.1.log); then \
	    echo "release 2.1's handoff: passes, so the bench does not tell the repair apart"; status=1; \
	else \
	    ready=$$(grep -c '^BENCH FAIL.*prior_ready reads 1' $(HANDOFF_RESET_DIR)/release-2.1.log); \
	    words=$$(grep -c '^BENCH FAIL.*without reset rt_valid' $(HANDOFF_RESET_DIR)/release-2.1.log); \
	    echo "release 2.1's handoff: fails as it must, $$ready on prior_ready and $$words on the words at the edge"; \
	    grep -m 2 '^BENCH FAIL.*prior_ready reads 1' $(HANDOFF_RESET_DIR)/release-2.1.log | cut -c1-200; \
	    grep -m 1 '^BENCH FAIL.*without reset rt_valid' $(HANDOFF_RESET_DIR)/release-2.1.log | cut -c1-240; \
	    test $$ready -gt 0 -a $$words -gt 0 || { echo "release 2.1's handoff: a check of the two did not fail"; status=1; }; \
	fi; \
	if [ $$status -eq 0 ]; then echo "handoff-reset PASS"; else echo "handoff-reset FAIL"; exit 1; fi
