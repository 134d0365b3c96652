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
# the check must fail on it, not only the first. Release 1.1's abstract then
# has its supply M9 rectangles moved half an M9 pitch east, and its M7
# landings half an M7 pitch east. Every copy moves alike, and only the checks
# against the die's tracks can catch these.
GRID_ON_TRACK_LEF := handoff/1_1/$(TOP).lef

check-grid-selftest:
	@mkdir -p $(GRID_DIR)
	$(call expect_failure,$(CHECK_GRID) $(GRID_RELEASE_LEF),$(GRID_DIR)/selftest.log)
	@grep "^FAIL" $(GRID_DIR)/selftest.log
	@for fault in "^FAIL copy 1: [0-9]* M5 pins" "^FAIL seam 1, " "^FAIL VDD M9 straps do not repeat" "^FAIL M7 landings of copy 1 "; do \
		grep -q "$$fault" $(GRID_DIR)/selftest.log || { echo "$@: no line like '$$fault' (see $(GRID_DIR)/selftest.log)"; exit 1; }; \
	done

	awk '$$1 == "PIN" || $$1 == "OBS" {supply = 0} $$1 == "USE" {supply = $$2 == "POWER" || $$2 == "GROUND"} \
		$$1 == "LAYER" {layer = $$2} supply && layer == "M9" && $$1 == "RECT" {printf "      RECT %.3f %s %.3f %s ;\n", $$2 + 0.040, $$3, $$4 + 0.040, $$5; next} {print}' \
		$(GRID_ON_TRACK_LEF) > $(GRID_DIR)/m9_half_pitch.lef
	$(call expect_failure,$(CHECK_GRID) $(GRID_DIR)/m9_half_pitch.lef,$(GRID_DIR)/m9_half_pitch.log)
	@grep "^FAIL" $(GRID_DIR)/m9_half_pitch.log
	@grep -q "^FAIL [0-9]* VDD M9 straps 0.040 um off the M9 tracks" $(GRID_DIR)/m9_half_pitch.log \
		|| { echo "$@: no FAIL line for VDD M9 straps off the die's M9 tracks (see $(GRID_DIR)/m9_half_pitch.log)"; exit 1; }

	awk '$$1 == "OBS" {obstruction = 1} $$1 == "LAYER" {layer = $$2} \
		obstruction && layer == "M7" && $$1 == "RECT" {printf "      RECT %.3f %s %.3f %s ;\n", $$2 + 0.032, $$3, $$4 + 0.032, $$5; next} {print}' \
		$(GRID_ON_TRACK_LEF) > $(GRID_DIR)/m7_half_pitch.lef
	$(call expect_failure,$(CHECK_GRID) $(GRID_DIR)/m7_half_pitch.lef,$(GRID_DIR)/m7_half_pitch.log)
	@grep "^FAIL" $(GRID_DIR)/m7_half_pitch.log
	@grep -q "^FAIL [0-9]* M7 landings 0.032 um off the M7 tracks" $(GRID_DIR)/m7_half_pitch.log \
		|| { echo "$@: no FAIL line for M7 landings off the die's M7 tracks (see $(GRID_DIR)/m7_half_pitch.log)"; exit 1; }
