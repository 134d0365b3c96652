# ABSTRACT CHECK
ABSTRACT_LEF ?= $(LAYOUT_DIR)/$(TOP).lef
ROUTED_DEF ?= $(LAYOUT_DIR)/final.def
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ABSTRACT_DIR ?= $(BUILD)/checks/abstract
CHECK_ABSTRACT = python3 scripts/check_abstract.py --def $(ROUTED_DEF) --tech-lef $(TECH_LEF) --macro $(TOP)

.PHONY: check-abstract check-abstract-selftest array-route array-route-selftest

check-abstract:
	@test -f $(ABSTRACT_LEF) || { echo "check-abstract: no LEF abstract at $(ABSTRACT_LEF)"; exit 1; }
	@test -f $(ROUTED_DEF) || { echo "check-abstract: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	$(CHECK_ABSTRACT) $(ABSTRACT_LEF)

# The abstract must pass. Its copies with M7 obstructed over the whole die,
# with an M5 obstruction over the first M5 pin and without the M7 landings
# must each fail.
check-abstract-selftest:
	@test -f $(ABSTRACT_LEF) || { echo "check-abstract-selftest: no LEF abstract at $(ABSTRACT_LEF)"; exit 1; }
	@test -f $(ROUTED_DEF) || { echo "check-abstract-selftest: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@mkdir -p $(ABSTRACT_DIR)
	$(CHECK_ABSTRACT) $(ABSTRACT_LEF) > $(ABSTRACT_DIR)/abstract.log || { cat $(ABSTRACT_DIR)/abstract.log; exit 1; }
	awk '$$1 == "SIZE" {size = $$2 " " $$4} {print} /^  OBS$$/ {print "    LAYER M7 ;"; print "      RECT 0 0 " size " ;"}' \
		$(ABSTRACT_LEF) > $(ABSTRACT_DIR)/m7_blocked.lef
	$(call expect_failure,$(CHECK_ABSTRACT) $(ABSTRACT_DIR)/m7_blocked.lef,$(ABSTRACT_DIR)/m7_blocked.log)
	awk '$$1 == "PIN" {pin = 1} $$1 == "OBS" {pin = 0} pin && $$1 == "LAYER" {layer = $$2} \
		pin && layer == "M5" && $$1 == "RECT" && rect == "" {rect = $$2 " " $$3 " " $$4 " " $$5} \
		{print} /^  OBS$$/ {print "    LAYER M5 ;"; print "      RECT " rect " ;"}' \
		$(ABSTRACT_LEF) > $(ABSTRACT_DIR)/pin_covered.lef
	$(call expect_failure,$(CHECK_ABSTRACT) $(ABSTRACT_DIR)/pin_covered.lef,$(ABSTRACT_DIR)/pin_covered.log)
	awk '/^    LAYER/ {landing = $$2 == "M7"} !(landing && ($$1 == "LAYER" || $$1 == "RECT")) {print}' \
		$(ABSTRACT_LEF) > $(ABSTRACT_DIR)/no_landings.lef
	$(call expect_failure,$(CHECK_ABSTRACT) $(ABSTRACT_DIR)/no_landings.lef,$(ABSTRACT_DIR)/no_landings.log)

# TRIAL CHIP ROUTE
# Four abutted copies of the abstract, with edge nets, ring nets and nets
# that cross every copy on M7
ARRAY_ROUTE_DIR ?= $(BUILD)/checks/array_route
THROUGH_NETS ?= 40

array-route:
	@test -f $(ABSTRACT_LEF) || { echo "array-route: no LEF abstract at $(ABSTRACT_LEF)"; exit 1; }
	@mkdir -p $(ARRAY_ROUTE_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=$(ABSTRACT_LEF) MACRO=$(TOP) ARRAY_ROUTE_DIR=$(ARRAY_ROUTE_DIR) \
		THROUGH_NETS=$(THROUGH_NETS) THREADS=$(THREADS) \
		$(PNR) -exit -no_init scripts/array_route.tcl > $(ARRAY_ROUTE_DIR)/route.log 2>&1; \
	status=$$?; \
	grep -h "^FIGURE\|^FAIL\|^PASS\|^INFO copy\|^\[ERROR" $(ARRAY_ROUTE_DIR)/route.log || tail -20 $(ARRAY_ROUTE_DIR)/route.log; \
	test $$status -eq 0 || { echo "array-route: failed (see $(ARRAY_ROUTE_DIR)/route.log)"; exit 1; }

# The same trial with M7 obstructed over every copy must fail
array-route-selftest:
	@test -f $(ABSTRACT_LEF) || { echo "array-route-selftest: no LEF abstract at $(ABSTRACT_LEF)"; exit 1; }
	@mkdir -p $(ARRAY_ROUTE_DIR)/selftest
	awk '$$1 == "SIZE" {size = $$2 " " $$4} {print} /^  OBS$$/ {print "    LAYER M7 ;"; print "      RECT 0 0 " size " ;"}' \
		$(ABSTRACT_LEF) > $(ARRAY_ROUTE_DIR)/selftest/m7_blocked.lef
	$(call expect_failure,PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=$(ARRAY_ROUTE_DIR)/selftest/m7_blocked.lef MACRO=$(TOP) \
		ARRAY_ROUTE_DIR=$(ARRAY_ROUTE_DIR)/selftest THROUGH_NETS=$(THROUGH_NETS) THREADS=$(THREADS) \
		$(PNR) -exit -no_init scripts/array_route.tcl,$(ARRAY_ROUTE_DIR)/selftest/route.log)
