# LAYOUT SETTINGS
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/trellis_optimizer.v
SDC_DIR ?= constraints
SDC_FILES ?= $(sort $(wildcard $(SDC_DIR)/*.sdc))
LAYOUT_SDC ?= $(SDC_DIR)/trellis_optimizer_func.sdc
LAYOUT_THREADS ?= 4
LAYOUT_OUTLINE ?= flow/outline_1_2.tcl
PLACE_SCRIPT ?= flow/place.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) THREADS=$(LAYOUT_THREADS) OUTLINE=$(LAYOUT_OUTLINE)
LAYOUT_COMMON = flow/setup.tcl $(SDC_FILES)

.PHONY: floorplan pdn scan place layout-congestion layout-picture \
	check-floorplan check-floorplan-selftest

# STAGES
# A metal-only release has no stages of its own before its change, which
# starts from the routed database of the release that it changes
ifndef ECO_RELEASE
floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan: $(LAYOUT_DIR)/scan.odb
place: $(LAYOUT_DIR)/place.odb

ifndef STAGE_RELEASE
$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_COMMON) $(wildcard $(LAYOUT_OUTLINE))
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }
endif

$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/pdn.tcl > $(LAYOUT_DIR)/pdn.log 2>&1 || { tail -20 $(LAYOUT_DIR)/pdn.log; exit 1; }

# A release with stages of its own gives its scan stage and those from the
# clock tree on
ifndef STAGE_RELEASE
$(LAYOUT_DIR)/scan.odb: flow/scan.tcl flow/spares.tcl $(LAYOUT_DIR)/pdn.odb $(LAYOUT_COMMON) $(LAYOUT_OUTLINE)
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/scan.tcl > $(LAYOUT_DIR)/scan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/scan.log; exit 1; }
endif

$(LAYOUT_DIR)/place.odb: $(PLACE_SCRIPT) $(LAYOUT_DIR)/scan.odb $(LAYOUT_COMMON)
	$(LAYOUT_ENV) $(PNR) -exit -no_init $(PLACE_SCRIPT) > $(LAYOUT_DIR)/place.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place.log; exit 1; }
endif

# Global routing once after placement, to judge congestion
layout-congestion: $(LAYOUT_DIR)/place.odb flow/congestion.tcl
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/congestion.tcl > $(LAYOUT_DIR)/congestion.log 2>&1 || { tail -20 $(LAYOUT_DIR)/congestion.log; exit 1; }

# PICTURE
layout-picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/final.def \
		PICTURE_WIDTH=600 PICTURE_PNG=doc/layout.png $(OPENROAD) -exit -no_init flow/picture.tcl

# FLOORPLAN CHECK
# Utilization is held at the scan stage, before repairs add cells, and the
# rest on the placed design.
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
FLOORPLAN_SCAN_DEF ?= $(LAYOUT_DIR)/scan.def
FLOORPLAN_PLACED_DEF ?= $(LAYOUT_DIR)/place.def

check-floorplan: $(LAYOUT_DIR)/place.odb $(FLOORPLAN_SCAN_DEF) $(FLOORPLAN_PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_SCAN_DEF) $(FLOORPLAN_SCAN_ENV) $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/check_floorplan.log 2>&1 \
		|| { grep "^FAIL" $(LAYOUT_DIR)/check_floorplan.log; tail -3 $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	CHECK_STAGE=place CHECK_DEF=$(FLOORPLAN_PLACED_DEF) $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/check_placement.log 2>&1 \
		|| { grep "^FAIL" $(LAYOUT_DIR)/check_placement.log; tail -3 $(LAYOUT_DIR)/check_placement.log; exit 1; }
	grep -h "^check_floorplan" $(LAYOUT_DIR)/check_floorplan.log $(LAYOUT_DIR)/check_placement.log

# Copies of the placed DEF must fail: one with ring_in_valid one track
# higher, one with ring_in_data[0] and ring_out_data[0] 0.204 um below the
# lowest row. The DEF may escape the brackets of a bus bit. So must a copy
# of the floorplan without its ground connections.
check-floorplan-selftest: $(LAYOUT_DIR)/place.odb $(FLOORPLAN_SCAN_DEF)
	awk '/^ *- ring_in_valid /{pin = 1} pin && /PLACED|FIXED/{sub(/\( [0-9-]+ [0-9-]+ \)/, "( " $$4 " " $$5 + 48 " )"); pin = 0} {print}' \
		$(LAYOUT_DIR)/place.def > $(LAYOUT_DIR)/moved_ring_pin.def
	if CHECK_STAGE=place CHECK_DEF=$(LAYOUT_DIR)/moved_ring_pin.def $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/selftest.log 2>&1; then \
		echo "check-floorplan-selftest: a moved ring pin passed the check"; exit 1; \
	fi
	grep "^FAIL" $(LAYOUT_DIR)/selftest.log

	awk '$$1 == "ROW" && (core_y0 == "" || $$5 < core_y0) {core_y0 = $$5} /^PINS /{pins = 1} /^END PINS/{pins = 0} \
		pins && $$1 == "-" {name = $$2; gsub(/\\/, "", name); pin = name == "ring_in_data[0]" || name == "ring_out_data[0]"} \
		pin && /PLACED|FIXED/{sub(/\( [0-9-]+ [0-9-]+ \)/, "( " $$4 " " core_y0 - 204 " )"); pin = 0} {print}' \
		$(LAYOUT_DIR)/place.def > $(LAYOUT_DIR)/ring_pins_below_core.def
	if CHECK_STAGE=place CHECK_DEF=$(LAYOUT_DIR)/ring_pins_below_core.def $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/selftest_below_core.log 2>&1; then \
		echo "check-floorplan-selftest: ring pins below the core passed the check"; exit 1; \
	fi
	grep "^FAIL" $(LAYOUT_DIR)/selftest_below_core.log
	grep -q "^FAIL ring_in_data\[0\] is below the core" $(LAYOUT_DIR)/selftest_below_core.log \
		|| { echo "check-floorplan-selftest: no FAIL line for ring_in_data[0] below the core"; exit 1; }

	awk '/^SPECIALNETS /{special = 1} /^END SPECIALNETS/{special = 0} special {gsub(/\( [^ ()]+ VSS \)/, "")} {print}' \
		$(FLOORPLAN_SCAN_DEF) > $(LAYOUT_DIR)/open_ground.def
	if CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/open_ground.def $(FLOORPLAN_SCAN_ENV) $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/selftest_open_ground.log 2>&1; then \
		echo "check-floorplan-selftest: a floorplan without ground connections passed the check"; exit 1; \
	fi
	grep -q "^FAIL every supply pin is on VDD or VSS" $(LAYOUT_DIR)/selftest_open_ground.log \
		|| { echo "check-floorplan-selftest: no FAIL line for the open ground pins"; exit 1; }

# CLOCK TREE, ROUTING AND FINISH
.PHONY: cts route final abstract gds handoff

final: $(LAYOUT_DIR)/final.odb
abstract: $(LAYOUT_DIR)/trellis_optimizer.lef
gds: $(LAYOUT_DIR)/final.gds

ifndef ECO_RELEASE
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb

ifndef STAGE_RELEASE

$(LAYOUT_DIR)/cts.odb: flow/cts.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_COMMON) $(LAYOUT_HOOKS)
	$(LAYOUT_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_init flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -20 $(LAYOUT_DIR)/cts.log; exit 1; }

$(LAYOUT_DIR)/route.odb: flow/route.tcl $(LAYOUT_DIR)/cts.odb $(LAYOUT_COMMON)
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1 || { tail -20 $(LAYOUT_DIR)/route.log; exit 1; }

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: \
		flow/finish.tcl $(LAYOUT_DIR)/route.odb $(LAYOUT_COMMON)
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(LAYOUT_DIR)/finish.log; exit 1; }
endif
endif

# The abstract opens M7 apart from the supply landings and the pin layers
# around each pin
$(LAYOUT_DIR)/trellis_optimizer.lef: flow/abstract.tcl $(LAYOUT_DIR)/final.odb
	$(LAYOUT_ENV) $(PNR) -exit -no_init flow/abstract.tcl > $(LAYOUT_DIR)/abstract.log 2>&1 || { tail -20 $(LAYOUT_DIR)/abstract.log; exit 1; }

$(LAYOUT_DIR)/final.gds: flow/gds.py $(LAYOUT_DIR)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LAYOUT_DIR)/final.def GDS_FILE=$@ \
		python3 flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; rm -f $@; exit 1; }

# HAND-OFF VIEWS
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	SDC_DIR=$(SDC_DIR) THREADS=$(LAYOUT_THREADS)

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/trellis_optimizer,.gds .lef .v .def .pins) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/trellis_optimizer_$(corner).lib \
		$(HANDOFF_DIR)/trellis_optimizer_$(corner)_early.lib $(HANDOFF_DIR)/trellis_optimizer_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/trellis_optimizer_$(mode)_$(corner).sdc))

handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/trellis_optimizer.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/trellis_optimizer.lef: $(LAYOUT_DIR)/trellis_optimizer.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/trellis_optimizer.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/trellis_optimizer.def: $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/trellis_optimizer.pins: flow/pin_order.py $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	python3 flow/pin_order.py $(LAYOUT_DIR)/final.def $@

# The Liberty views are those that the view check compares, one corner a
# session from constraints without the driving cell. The early view carries
# the clock-to-output arcs for hold.
LIBERTY_HEADER := /* Generated by make handoff from the routed block */

# The view rules live with the checks, so these always ask them and replace
# a hand-off copy only when its content changes.
define handoff_view
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory $(VIEWS_DIR)/$(1)
	{ echo '$(LIBERTY_HEADER)'; cat $(VIEWS_DIR)/$(1); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_DIR)/trellis_optimizer_%.lib: $(LAYOUT_DIR)/final.def FORCE
	$(call handoff_view,trellis_optimizer_$*.lib)

$(HANDOFF_DIR)/trellis_optimizer_%_early.lib: $(LAYOUT_DIR)/final.def FORCE
	$(call handoff_view,trellis_optimizer_$*_early.lib)

# COMMITTED VIEWS
# The views that the chip reads as text are committed in handoff/, and the
# sign-off run holds them equal to the ones just built. This target copies
# a new build of them there.
COMMITTED_VIEWS := trellis_optimizer.lef trellis_optimizer.pins \
	$(foreach corner,$(HANDOFF_CORNERS),trellis_optimizer_$(corner).lib trellis_optimizer_$(corner)_early.lib)

.PHONY: handoff-commit
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p handoff/$(RELEASE)
	cp $^ handoff/$(RELEASE)/

$(HANDOFF_DIR)/trellis_optimizer_%.spef: flow/views.tcl $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	$(HANDOFF_ENV) VIEW_CORNER=$* VIEW_MODE= $(PNR) -exit -no_init flow/views.tcl > $(HANDOFF_DIR)/spef_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/spef_$*.log; exit 1; }

define mode_sdc
$(HANDOFF_DIR)/trellis_optimizer_$(1)_$(2).sdc: $(HANDOFF_DIR)/trellis_optimizer_$(2).spef $(SDC_FILES)
	$$(HANDOFF_ENV) VIEW_CORNER=$(2) VIEW_MODE=$(1) $$(PNR) -exit -no_init flow/views.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))
