# METAL-ONLY CHANGE
# The change starts from release 1.2's routed database as make rebuilds it
# in build/1_2. Its layout scripts are not frozen, so the change runs only
# on a netlist, DEF and GDS with the SHA-256 of release 1.2's sign-off.
ECO_BASE := build/1_2/layout
ECO_START_SUMS := eco/release_1_2.sha256
ECO_SCRIPT := flow/eco_$(ECO_RELEASE).tcl
FLOORPLAN_SCAN_DEF := $(LAYOUT_DIR)/scan.def
FLOORPLAN_PLACED_DEF := $(LAYOUT_DIR)/final.def

# Release 1.2's own make call redoes only what changed there
$(BUILD)/base.sha: FORCE
	$(MAKE) --no-print-directory OUTLINE=1_2 RELEASE=1_2 final gds
	$(call stamp,base,$(addprefix $(ECO_BASE)/,final.odb final.def final.v final.gds spare_cells.txt scan_chains.txt scan.def place.def))

# START CHECK
check_start = cd $(1) && sha256sum --check --strict $(CURDIR)/$(ECO_START_SUMS)

$(LAYOUT_DIR)/start.odb $(LAYOUT_DIR)/start.def &: $(BUILD)/base.sha $(ECO_START_SUMS)
	mkdir -p $(LAYOUT_DIR)
	$(call check_start,$(ECO_BASE)) || { echo "eco: the rebuilt release 1.2 database is not release 1.2's"; exit 1; }
	cp $(ECO_BASE)/final.odb $(LAYOUT_DIR)/start.odb
	cp $(ECO_BASE)/final.def $(LAYOUT_DIR)/start.def


# CHANGE
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: \
		$(ECO_SCRIPT) $(LAYOUT_DIR)/start.odb $(SPARE_MAP) $(LAYOUT_COMMON)
	$(LAYOUT_ENV) SPARE_MAP=$(SPARE_MAP) $(PNR) -exit -no_init $(ECO_SCRIPT) > $(LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/eco.log; exit 1; }
	grep "^ECO \(changed\|used\)" $(LAYOUT_DIR)/eco.log

# The start check passes on release 1.2's database and fails on a copy of
# its DEF with one cell a site further east
.PHONY: check-start check-start-selftest

check-start: $(BUILD)/base.sha
	$(call check_start,$(ECO_BASE))

check-start-selftest: $(BUILD)/base.sha
	rm -rf $(BUILD)/checks/start && mkdir -p $(BUILD)/checks/start
	ln -s $(CURDIR)/$(ECO_BASE)/final.v $(CURDIR)/$(ECO_BASE)/final.gds $(BUILD)/checks/start/
	awk '/^COMPONENTS /{inside = 1} inside && !done && match($$0, /\+ PLACED \( [0-9]+ /) { \
		split(substr($$0, RSTART, RLENGTH), words, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " words[4] + 54 " " substr($$0, RSTART + RLENGTH); done = 1} {print}' \
		$(ECO_BASE)/final.def > $(BUILD)/checks/start/final.def
	@if ($(call check_start,$(BUILD)/checks/start)) > $(BUILD)/checks/start/check.log 2>&1; then \
		echo "$@: a changed start passed the check"; exit 1; \
	fi
	@cat $(BUILD)/checks/start/check.log
	@grep -q "final.def: FAILED" $(BUILD)/checks/start/check.log || { echo "$@: the check did not name the changed DEF"; exit 1; }
	@echo "$@: the check failed as it should"

# The spare list, chains, floorplan and placement are release 1.2's, which
# the change keeps. The checks read them beside the changed layout.
ECO_BASE_COPIES := $(addprefix $(LAYOUT_DIR)/,spare_cells.txt scan_chains.txt scan.def place.def place.odb)

$(ECO_BASE_COPIES): $(LAYOUT_DIR)/%: $(LAYOUT_DIR)/start.odb
	cp $(ECO_BASE)/$* $@

final handoff: $(ECO_BASE_COPIES)
