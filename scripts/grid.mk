# TRACK GRID OVER THE ARRAY
# Four abutted copies of the abstract against the kit's track pattern,
# counted from the array's origin
GRID_DIR := $(CHECKS_DIR)/grid
GRID_TRACKS ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
GRID_RELEASE_LEF := handoff/1_0/$(TOP).lef
CHECK_GRID = python3 scripts/check_array_grid.py --tracks $(GRID_TRACKS) --macro $(TOP)

.PHONY: check-grid check-grid-selftest

check-grid:
	@test -f $(ABSTRACT_LEF) || { echo "check-grid: no LEF abstract at $(ABSTRACT_LEF)"; exit 1; }
	$(CHECK_GRID) $(ABSTRACT_LEF)

# Release 1.0's abstract is 131.598 um wide, a whole number of no vertical
# pitch, and its M8 straps stop 2.16 um short of the side edges. Each part of
# the check must fail on it, not only the first.
check-grid-selftest:
	@mkdir -p $(GRID_DIR)
	$(call expect_failure,$(CHECK_GRID) $(GRID_RELEASE_LEF),$(GRID_DIR)/selftest.log)
	@grep "^FAIL" $(GRID_DIR)/selftest.log
	@for fault in "^FAIL copy 1: [0-9]* M5 pins" "^FAIL seam 1, " "^FAIL VDD M9 straps" "^FAIL M7 landings of copy 1 "; do \
		grep -q "$$fault" $(GRID_DIR)/selftest.log || { echo "$@: no line like '$$fault' (see $(GRID_DIR)/selftest.log)"; exit 1; }; \
	done
