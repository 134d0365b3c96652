# SPARE CELLS
SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_LIST ?= $(LAYOUT_DIR)/spare_cells.txt
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SPARE_CELL_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SPARES = python3 scripts/check_spares.py $(addprefix --cell-lef ,$(SPARE_CELL_LEFS))

.PHONY: check-spares check-spares-selftest

check-spares:
	@test -f $(SPARE_LIST) || { echo "check-spares: no spare list at $(SPARE_LIST)"; exit 1; }
	@test -f $(ROUTED_DEF) || { echo "check-spares: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	@$(CHECK_SPARES) $(SPARE_LIST) $(ROUTED_DEF) > $(SPARES_DIR)/spares.log 2>&1; \
	status=$$?; \
	awk '/^(TABLE unit|FIGURE|PASS)/ || (/^FAIL/ && ++failed <= 30) {print} \
		END {if (failed > 30) print "check-spares: " failed - 30 " more FAIL lines in the log"}' $(SPARES_DIR)/spares.log; \
	grep -q "^FIGURE" $(SPARES_DIR)/spares.log || tail -5 $(SPARES_DIR)/spares.log; \
	test $$status -eq 0 || { echo "check-spares: failed (see $(SPARES_DIR)/spares.log)"; exit 1; }

# Copies of the routed DEF with the first listed gate's first input taken
# off its tie net, and with the first listed spare one site further east
SELFTEST_GATE = $(shell awk '$$1 == "spare" && $$5 == "-" {print $$2; exit}' $(SPARE_LIST) 2>/dev/null)
SELFTEST_SPARE = $(shell awk '$$1 == "spare" {print $$2; exit}' $(SPARE_LIST) 2>/dev/null)

check-spares-selftest:
	@test -f $(SPARE_LIST) || { echo "$@: no spare list at $(SPARE_LIST)"; exit 1; }
	@test -f $(ROUTED_DEF) || { echo "$@: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@test -n "$(SELFTEST_GATE)" || { echo "$@: $(SPARE_LIST) lists no spare gate"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	awk -v cell="$(SELFTEST_GATE)" '/^NETS /{nets = 1} /^END NETS/{nets = 0} \
		nets && !done && match($$0, "\\( " cell " [^ )]+ \\) ?") {$$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH); done = 1} {print}' \
		$(ROUTED_DEF) > $(SPARES_DIR)/untied_input.def
	$(call expect_failure,$(CHECK_SPARES) $(SPARE_LIST) $(SPARES_DIR)/untied_input.def,$(SPARES_DIR)/untied_input.log)
	@grep -q "^FAIL spare $(SELFTEST_GATE) input .* untied" $(SPARES_DIR)/untied_input.log \
		|| { echo "$@: the check did not find the untied input of $(SELFTEST_GATE)"; exit 1; }
	awk -v cell="$(SELFTEST_SPARE)" '$$1 == "UNITS" {site = 0.054 * $$4} /^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
		inside && $$1 == "-" {target = $$2 == cell} \
		target && !done && match($$0, /\+ (FIXED|PLACED) \( -?[0-9]+ /) { \
			split(substr($$0, RSTART, RLENGTH), words, " "); \
			$$0 = substr($$0, 1, RSTART - 1) "+ " words[2] " ( " sprintf("%d", words[4] + site) " " substr($$0, RSTART + RLENGTH); done = 1} {print}' \
		$(ROUTED_DEF) > $(SPARES_DIR)/moved_spare.def
	$(call expect_failure,$(CHECK_SPARES) $(SPARE_LIST) $(SPARES_DIR)/moved_spare.def,$(SPARES_DIR)/moved_spare.log)
	@grep -q "^FAIL spare $(SELFTEST_SPARE) has moved" $(SPARES_DIR)/moved_spare.log \
		|| { echo "$@: the check did not find that $(SELFTEST_SPARE) has moved"; exit 1; }
