# RELEASE 1.5 STAGES
# Release 1.5 lays out release 1.4's function at a core clock of 1.000 ns.
# It reads release 1.4's stages where it does the same (pins at release
# 1.3's places, flops swapped without chains, spare cells at release 1.2's
# places, chains stitched on the final placement, fill and extraction) and
# has its own settings, tree, global route, detailed route and
# threshold-voltage stages, and a placement stage that keeps each lane on its
# spare cluster. Releases 1.0 to 1.4 read none of this folder.
STAGE_DIR := flow/release_1_5
SHARED_STAGE_DIR := flow/release_1_4
STAGE_COMMON := $(LAYOUT_COMMON) $(STAGE_DIR)/settings.tcl
VT_SCRIPT ?= $(STAGE_DIR)/vt.tcl
PLACE_SCRIPT := $(STAGE_DIR)/place.tcl
FLOORPLAN_PLACED_DEF := $(LAYOUT_DIR)/final.def
FLOORPLAN_SCAN_ENV := CHECK_CHAINS=0

# The self-tests that break a placed design take it with its chains
PLACED_DEF := $(LAYOUT_DIR)/stitch.def

.PHONY: stitch groute vt

stitch: $(LAYOUT_DIR)/stitch.odb
groute: $(LAYOUT_DIR)/groute.odb
vt: $(LAYOUT_DIR)/vt.odb

# Arguments: stage script, log name
define stage_command
	$(LAYOUT_ENV) $(PNR) -exit -no_init $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(SHARED_STAGE_DIR)/pins.tcl handoff/1_3/$(TOP).lef $(LAYOUT_NETLIST) $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	mkdir -p $(LAYOUT_DIR)
	$(call stage_command,flow/floorplan.tcl,floorplan)
	$(call stage_command,$(SHARED_STAGE_DIR)/pins.tcl,pins)
	grep "^Pins:" $(LAYOUT_DIR)/pins.log

$(LAYOUT_DIR)/scan.odb: $(SHARED_STAGE_DIR)/scan.tcl flow/spares.tcl $(SHARED_STAGE_DIR)/spare_cells_1_2.txt $(LAYOUT_DIR)/pdn.odb $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	$(call stage_command,$(SHARED_STAGE_DIR)/scan.tcl,scan)

$(LAYOUT_DIR)/stitch.odb: $(SHARED_STAGE_DIR)/stitch.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON)
	$(call stage_command,$(SHARED_STAGE_DIR)/stitch.tcl,stitch)
	grep "^Scan:\|^Macro clock gate" $(LAYOUT_DIR)/stitch.log

# A later release may give its own tree stage, which reads these settings
CTS_SCRIPT ?= $(STAGE_DIR)/cts.tcl

$(LAYOUT_DIR)/cts.odb: $(CTS_SCRIPT) $(LAYOUT_DIR)/stitch.odb $(STAGE_COMMON) $(LAYOUT_HOOKS)
	$(LAYOUT_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) STAGE_SETTINGS=$(STAGE_DIR)/settings.tcl $(PNR) -exit -no_init $(CTS_SCRIPT) > $(LAYOUT_DIR)/cts.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/cts.log; exit 1; }

$(LAYOUT_DIR)/groute.odb: $(STAGE_DIR)/groute.tcl scripts/path_classes.tcl $(LAYOUT_DIR)/cts.odb $(STAGE_COMMON)
	$(call stage_command,$(STAGE_DIR)/groute.tcl,groute)

$(LAYOUT_DIR)/route.odb: $(STAGE_DIR)/route.tcl $(LAYOUT_DIR)/groute.odb $(STAGE_COMMON)
	$(call stage_command,$(STAGE_DIR)/route.tcl,route)

$(LAYOUT_DIR)/vt.odb: $(VT_SCRIPT) $(LAYOUT_DIR)/route.odb $(STAGE_COMMON)
	$(call stage_command,$(VT_SCRIPT),vt)
	grep "^VT summary" $(LAYOUT_DIR)/vt.log

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: \
		$(SHARED_STAGE_DIR)/finish.tcl $(LAYOUT_DIR)/vt.odb $(LAYOUT_COMMON)
	$(call stage_command,$(SHARED_STAGE_DIR)/finish.tcl,finish)

# MACRO GATES' ENABLES
# The worst setup path into each macro clock gate's enable, on the database
# of REPORT_STAGE. The database is read as it stands and not rebuilt.
REPORT_STAGE ?= groute

.PHONY: gate-enables
gate-enables:
	@test -f $(LAYOUT_DIR)/$(REPORT_STAGE).odb || { echo "gate-enables: no $(LAYOUT_DIR)/$(REPORT_STAGE).odb"; exit 1; }
	$(LAYOUT_ENV) REPORT_STAGE=$(REPORT_STAGE) $(PNR) -exit -no_init scripts/gate_enables.tcl \
		> $(LAYOUT_DIR)/gate_enables_$(REPORT_STAGE).log 2>&1 || { tail -20 $(LAYOUT_DIR)/gate_enables_$(REPORT_STAGE).log; exit 1; }
	grep "^Enable" $(LAYOUT_DIR)/gate_enables_$(REPORT_STAGE).log
