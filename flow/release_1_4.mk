# RELEASE 1.4 STAGES
# Release 1.4 runs the shared floorplan, power grid and placement stages,
# and stages of its own where it differs: flops swapped without chains, the
# spare cells at release 1.2's places, chains stitched on the final
# placement, its own hold margin and power recovery, and a threshold-voltage
# stage on the routed database. The shared stage scripts stay as releases
# 1.0 to 1.3 run them.
STAGE_DIR := flow/release_$(STAGE_RELEASE)
STAGE_COMMON := $(LAYOUT_COMMON) $(STAGE_DIR)/settings.tcl
VT_SCRIPT ?= $(STAGE_DIR)/vt.tcl
FLOORPLAN_PLACED_DEF := $(LAYOUT_DIR)/final.def
FLOORPLAN_SCAN_ENV := CHECK_CHAINS=0

# The self-tests that break a placed design take it with its chains
PLACED_DEF := $(LAYOUT_DIR)/stitch.def

.PHONY: stitch vt

stitch: $(LAYOUT_DIR)/stitch.odb
vt: $(LAYOUT_DIR)/vt.odb

# Arguments: stage script, log name
define stage_command
	$(LAYOUT_ENV) $(PNR) -exit -no_init $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

# The shared floorplan, with the signal pins then put back at release
# 1.3's places
$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(STAGE_DIR)/pins.tcl handoff/1_3/$(TOP).lef $(LAYOUT_NETLIST) $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	mkdir -p $(LAYOUT_DIR)
	$(call stage_command,flow/floorplan.tcl,floorplan)
	$(call stage_command,$(STAGE_DIR)/pins.tcl,pins)
	grep "^Pins:" $(LAYOUT_DIR)/pins.log

$(LAYOUT_DIR)/scan.odb: $(STAGE_DIR)/scan.tcl flow/spares.tcl $(STAGE_DIR)/spare_cells_1_2.txt $(LAYOUT_DIR)/pdn.odb $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	$(call stage_command,$(STAGE_DIR)/scan.tcl,scan)

$(LAYOUT_DIR)/stitch.odb: $(STAGE_DIR)/stitch.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON)
	$(call stage_command,$(STAGE_DIR)/stitch.tcl,stitch)
	grep "^Scan:\|^Macro clock gate" $(LAYOUT_DIR)/stitch.log

# A later release may give its own tree stage, which reads these settings
CTS_SCRIPT ?= $(STAGE_DIR)/cts.tcl

$(LAYOUT_DIR)/cts.odb: $(CTS_SCRIPT) $(LAYOUT_DIR)/stitch.odb $(STAGE_COMMON) $(LAYOUT_HOOKS)
	$(LAYOUT_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) STAGE_SETTINGS=$(STAGE_DIR)/settings.tcl $(PNR) -exit -no_init $(CTS_SCRIPT) > $(LAYOUT_DIR)/cts.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/cts.log; exit 1; }

$(LAYOUT_DIR)/route.odb: $(STAGE_DIR)/route.tcl $(LAYOUT_DIR)/cts.odb $(STAGE_COMMON)
	$(call stage_command,$(STAGE_DIR)/route.tcl,route)

$(LAYOUT_DIR)/vt.odb: $(VT_SCRIPT) $(LAYOUT_DIR)/route.odb $(STAGE_COMMON)
	$(call stage_command,$(VT_SCRIPT),vt)
	grep "^VT summary" $(LAYOUT_DIR)/vt.log

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: \
		$(STAGE_DIR)/finish.tcl $(LAYOUT_DIR)/vt.odb $(LAYOUT_COMMON)
	$(call stage_command,$(STAGE_DIR)/finish.tcl,finish)
