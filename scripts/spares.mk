# SPARE CELLS
SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_LIST ?= $(LAYOUT_DIR)/spare_cells.txt
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SPARE_CELL_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
# A metal-only release names its used spares in a map, for example
# SPARE_MAP=eco/spare_map_1_3.txt
SPARE_MAP ?=
CHECK_SPARES = python3 scripts/check_spares.py $(addprefix --cell-lef ,$(SPARE_CELL_LEFS)) $(if $(SPARE_MAP),--map $(SPARE_MAP))

.PHONY: check-spares check-spares-selftest

check-spares:
	@test -f $(SPARE_LIST) || { echo "check-spares: no spare list at $(SPARE_LIST)"; exit 1; }
	@test -f $(ROUTED_DEF) || { echo "check-spares: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@test -z "$(SPARE_MAP)" || test -f "$(SPARE_MAP)" || { echo "check-spares: no spare map at $(SPARE_MAP)"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	@$(CHECK_SPARES) $(SPARE_LIST) $(ROUTED_DEF) > $(SPARES_DIR)/spares.log 2>&1; \
	status=$$?; \
	awk '/^(TABLE unit|TABLE cluster|FIGURE|PASS)/ || (/^FAIL/ && ++failed <= 30) {print} \
		END {if (failed > 30) print "check-spares: " failed - 30 " more FAIL lines in the log"}' $(SPARES_DIR)/spares.log; \
	grep -q "^FIGURE" $(SPARES_DIR)/spares.log || tail -5 $(SPARES_DIR)/spares.log; \
	test $$status -eq 0 || { echo "check-spares: failed (see $(SPARES_DIR)/spares.log)"; exit 1; }

# Copies of the routed DEF with the first listed gate's first input taken
# off its tie net, and with the first listed spare one site further east.
# The gate is one that the spare map, if any, leaves unused.
SELFTEST_GATE = $(shell awk -v map="$(SPARE_MAP)" 'FILENAME == map {if ($$1 == "spare") used[$$2] = 1; next} \
	$$1 == "spare" && $$5 == "-" && !($$2 in used) {print $$2; exit}' $(SPARE_MAP) $(SPARE_LIST) 2>/dev/null)
SELFTEST_SPARE = $(shell awk '$$1 == "spare" {print $$2; exit}' $(SPARE_LIST) 2>/dev/null)

# With a spare map, the first gate that the map leaves unused in a cluster
# that it uses gets one input on the first net that the map reads, and in a
# second copy drives the first pin that the map moves
MAP_SELFTEST_GATE = $(shell awk -v map="$(SPARE_MAP)" 'FILENAME == map {if ($$1 == "spare") {used[$$2] = 1; clusters[$$3] = 1}; next} \
	$$1 == "spare" && $$5 == "-" && ($$4 in clusters) && !($$2 in used) {print $$2, $$3; exit}' $(SPARE_MAP) $(SPARE_LIST) 2>/dev/null)
MAP_SELFTEST_CELL = $(word 1,$(MAP_SELFTEST_GATE))
MAP_SELFTEST_MASTER = $(word 2,$(MAP_SELFTEST_GATE))
lef_pin = $(shell awk -v master="$(MAP_SELFTEST_MASTER)" '$$1 == "MACRO" {inside = $$2 == master} inside && $$1 == "PIN" {pin = $$2} \
	inside && $$1 == "DIRECTION" && $$2 == "$(1)" {print pin; exit}' $(SPARE_CELL_LEFS) 2>/dev/null)
MAP_SELFTEST_INPUT = $(call lef_pin,INPUT)
MAP_SELFTEST_OUTPUT = $(call lef_pin,OUTPUT)
MAP_SELFTEST_NET = $(shell awk '$$1 == "net" {print $$2; exit}' $(SPARE_MAP) 2>/dev/null)
MAP_SELFTEST_LOAD = $(shell awk '$$1 == "move" {print $$2, $$3; exit}' $(SPARE_MAP) 2>/dev/null)

# The DEF escapes brackets in names
DEF_ESCAPE = function escaped(name) {gsub(/[][]/, "\\\\&", name); return name}

check-spares-selftest:
	@test -f $(SPARE_LIST) || { echo "$@: no spare list at $(SPARE_LIST)"; exit 1; }
	@test -f $(ROUTED_DEF) || { echo "$@: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@test -z "$(SPARE_MAP)" || test -f "$(SPARE_MAP)" || { echo "$@: no spare map at $(SPARE_MAP)"; exit 1; }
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
ifneq ($(SPARE_MAP),)
	@test -n "$(MAP_SELFTEST_CELL)" || { echo "$@: every gate of the clusters in $(SPARE_MAP) is used"; exit 1; }
	@test -n "$(MAP_SELFTEST_INPUT)" && test -n "$(MAP_SELFTEST_OUTPUT)" \
		|| { echo "$@: no input or output of $(MAP_SELFTEST_MASTER) in the cell LEFs"; exit 1; }
	@test -n "$(MAP_SELFTEST_NET)" && test -n "$(MAP_SELFTEST_LOAD)" \
		|| { echo "$@: $(SPARE_MAP) names no net that it reads or no pin that it moves"; exit 1; }
	awk -v token="( $(MAP_SELFTEST_CELL) $(MAP_SELFTEST_INPUT) )" -v net="$(MAP_SELFTEST_NET)" '$(DEF_ESCAPE) \
		/^NETS /{nets = 1} /^END NETS/{nets = 0} \
		nets && !taken && (at = index($$0, token)) {$$0 = substr($$0, 1, at - 1) substr($$0, at + length(token) + 1); taken = 1} \
		nets && !given && $$1 == "-" && $$2 == escaped(net) {at = index($$0, $$2) + length($$2); \
			$$0 = substr($$0, 1, at) token " " substr($$0, at + 1); given = 1} {print}' \
		$(ROUTED_DEF) > $(SPARES_DIR)/unlisted_input.def
	$(call expect_failure,$(CHECK_SPARES) $(SPARE_LIST) $(SPARES_DIR)/unlisted_input.def,$(SPARES_DIR)/unlisted_input.log)
	@grep "^FAIL spare $(MAP_SELFTEST_CELL) input $(MAP_SELFTEST_INPUT) is untied" $(SPARES_DIR)/unlisted_input.log \
		|| { echo "$@: the check did not find $(MAP_SELFTEST_CELL)/$(MAP_SELFTEST_INPUT) on $(MAP_SELFTEST_NET)"; exit 1; }
	awk -v driver="( $(MAP_SELFTEST_CELL) $(MAP_SELFTEST_OUTPUT) )" -v load="$(MAP_SELFTEST_LOAD)" '$(DEF_ESCAPE) \
		BEGIN {split(load, words, " "); token = "( " escaped(words[1]) " " words[2] " )"} \
		/^NETS /{nets = 1} \
		/^END NETS/{print "    - selftest_load " driver " " token " + USE SIGNAL ;"; nets = 0} \
		nets && !taken && (at = index($$0, token)) {$$0 = substr($$0, 1, at - 1) substr($$0, at + length(token) + 1); taken = 1} {print}' \
		$(ROUTED_DEF) > $(SPARES_DIR)/unlisted_load.def
	$(call expect_failure,$(CHECK_SPARES) $(SPARE_LIST) $(SPARES_DIR)/unlisted_load.def,$(SPARES_DIR)/unlisted_load.log)
	@grep "^FAIL spare $(MAP_SELFTEST_CELL) $(MAP_SELFTEST_OUTPUT) drives" $(SPARES_DIR)/unlisted_load.log \
		|| { echo "$@: the check did not find that $(MAP_SELFTEST_CELL) drives $(MAP_SELFTEST_LOAD)"; exit 1; }
endif
