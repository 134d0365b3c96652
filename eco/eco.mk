# PATCHED COPY
# The RTL, testbench, runs list and test cases of release 1.2 stay as they
# are, so that the base database rebuilds. The change's RTL and the guard's
# tests are patches that are applied to a copy in the build folder, and a
# patch that needs fuzz or an offset stops the build.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := eco/guard_rtl.patch eco/guard_tb.patch
ifneq ($(filter $(PATCH_RELEASE),1_4 1_5 1_6 1_6_1000 1_7 1_7_1000),)
ECO_PATCHES += eco/gate_rtl.patch
endif
# Release 1.6's status bridge and its tests, which release 1.7 lays out
# again, follow the gates' patch and come ahead of the speed grade's test
# patch, whose lines they leave in place
ifneq ($(filter $(PATCH_RELEASE),1_6 1_6_1000 1_7 1_7_1000),)
ECO_PATCHES += eco/status_rtl.patch eco/status_tb.patch
endif
# The speed grade's own patches follow
RELEASE_1_5_PATCHES := eco/grade_tb.patch
ifneq ($(filter $(PATCH_RELEASE),1_5 1_6_1000 1_7_1000),)
ECO_PATCHES += $(RELEASE_1_5_PATCHES)
endif
ECO_SOURCES := design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/runs.txt tests/cases/*))
ECO_DESIGN := $(ECO_DIR)/design.json
ifdef ECO_RELEASE
SPARE_MAP := eco/spare_map_$(ECO_RELEASE).txt
endif

# Files that a patch creates go ahead of the top module's, which stays last
ECO_NEW_FILES := $(shell awk '/^--- \/dev\/null/ {created = 1; next} created && /^\+\+\+ b\// {print substr($$2, 3)} {created = 0}' $(ECO_PATCHES))
ECO_NEW_RTL := $(filter rtl/%.sv,$(ECO_NEW_FILES))
RTL_FILES := $(addprefix $(ECO_DIR)/,$(filter-out rtl/$(TOP).sv,$(RTL_FILES)) $(ECO_NEW_RTL) rtl/$(TOP).sv)
BENCH_FILES := $(addprefix $(ECO_DIR)/,$(BENCH_FILES))
SIM_RUNS := $(ECO_DIR)/tb/runs.txt
XPROP_BENCH := $(ECO_DIR)/tb/xprop_tb.sv
TOP_RTL := $(ECO_DIR)/rtl/$(TOP).sv

$(ECO_DIR)/inputs.sha: FORCE
	$(call stamp,patch,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_DIR)/applied: $(ECO_DIR)/inputs.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests $@
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb $(ECO_DIR)/
	cp -r tests/cases $(ECO_DIR)/tests/
	@for patch in $(ECO_PATCHES); do \
		test -f $$patch || { echo "eco: $$patch is missing"; exit 1; }; \
		patch -d $(ECO_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch > $(ECO_DIR)/patch.log 2>&1 \
			|| { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply to the release 1.2 files"; exit 1; }; \
		if grep -q -i "offset\|fuzz" $(ECO_DIR)/patch.log; then \
			cat $(ECO_DIR)/patch.log; echo "eco: $$patch applies only with an offset or fuzz"; exit 1; \
		fi; \
		echo "applied $$patch"; \
	done
	touch $@

$(RTL_FILES) $(BENCH_FILES) $(SIM_RUNS) $(XPROP_BENCH): $(ECO_DIR)/applied ;

# The copy's design description names the copy's files and runs, and gives
# the core clock the period of the release's constraints, which it names
$(ECO_DESIGN): $(ECO_DIR)/applied eco/eco.mk $(FUNC_SDC)
	@test -n "$(CORE_PERIOD_PS)" || { echo "eco: no core clock period in $(FUNC_SDC)"; exit 1; }
	python3 -c 'import json, sys; \
		prefix = sys.argv[1]; \
		design = json.load(open("design.json")); \
		top = design["files"][-1]; \
		design["files"] = [prefix + "/" + name for name in design["files"][:-1] + sys.argv[3].split() + [top]]; \
		design["bench"]["files"] = [prefix + "/" + name for name in design["bench"]["files"]]; \
		design["bench"]["data"] += [prefix + "/" + name for name in design["bench"]["data"]]; \
		runs = [line.strip() for line in open(prefix + "/tb/runs.txt")]; \
		design["bench"]["plusargs"] = [line for line in runs if line and not line.startswith("#")]; \
		clock = [c for c in design["clocks"] if c["port"] == "clk"][0]; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[4]); \
		design["flow"]["sdc"] = [sys.argv[5]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DIR) $@ "$(ECO_NEW_RTL)" $(CORE_PERIOD_NS) $(FUNC_SDC)

.PHONY: eco-copy
eco-copy: $(ECO_DESIGN)

# The patched RTL's synthesis is the change's reference netlist, which the
# layout does not use but sign-off compares the changed netlist with
signoff: $(BUILD)/synth/$(TOP).v
