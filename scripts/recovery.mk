# POWER RECOVERY
# Release 1.4's standard cells leak at most 60% of release 1.3's, and its
# power over the streaming window is below release 1.3's. Both baselines
# are run r22's: the leakage from the whole workload's instance table with
# the macros left out, the window power from the power check run over the
# window alone.
RECOVERY_BASELINE_LEAKAGE_MW := 0.995224
RECOVERY_BASELINE_WINDOW_MW := 42.133
RECOVERY_DIR := $(CHECKS_DIR)/recovery
CHECK_RECOVERY = python3 scripts/check_recovery.py --baseline-leakage-mw $(RECOVERY_BASELINE_LEAKAGE_MW) \
	--baseline-window-mw $(RECOVERY_BASELINE_WINDOW_MW)

.PHONY: check-recovery check-recovery-selftest

check-recovery: $(WINDOW_DIR)/report.json
	@test -f $(SIGNOFF_DIR)/power/instances.tsv || { echo "check-recovery: no instance power table in $(SIGNOFF_DIR)"; exit 1; }
	@mkdir -p $(RECOVERY_DIR)
	@$(CHECK_RECOVERY) $(SIGNOFF_DIR)/power/instances.tsv $(WINDOW_DIR)/report.json $(SIGNOFF_DIR)/report.json > $(RECOVERY_DIR)/recovery.log 2>&1; \
	status=$$?; cat $(RECOVERY_DIR)/recovery.log; \
	test $$status -eq 0 || { echo "check-recovery: failed"; exit 1; }

# Copies with every standard cell's leakage doubled, and with the window's
# power set to the baseline's
check-recovery-selftest: $(WINDOW_DIR)/report.json
	@mkdir -p $(RECOVERY_DIR)
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$2 !~ /^fake/ {$$5 = 2 * $$5} {print}' $(SIGNOFF_DIR)/power/instances.tsv \
		> $(RECOVERY_DIR)/doubled_leakage.tsv
	$(call expect_failure,$(CHECK_RECOVERY) $(RECOVERY_DIR)/doubled_leakage.tsv $(WINDOW_DIR)/report.json $(SIGNOFF_DIR)/report.json,$(RECOVERY_DIR)/selftest_leakage.log)
	@grep -q "^FAIL standard-cell leakage" $(RECOVERY_DIR)/selftest_leakage.log \
		|| { echo "$@: no FAIL line for the doubled leakage"; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["power_mw"] = float(sys.argv[2]); json.dump(report, open(sys.argv[3], "w"))' \
		$(WINDOW_DIR)/report.json $(RECOVERY_BASELINE_WINDOW_MW) $(RECOVERY_DIR)/baseline_window.json
	$(call expect_failure,$(CHECK_RECOVERY) $(SIGNOFF_DIR)/power/instances.tsv $(RECOVERY_DIR)/baseline_window.json $(SIGNOFF_DIR)/report.json,$(RECOVERY_DIR)/selftest_window.log)
	@grep -q "^FAIL streaming-window power" $(RECOVERY_DIR)/selftest_window.log \
		|| { echo "$@: no FAIL line for the window power"; exit 1; }
