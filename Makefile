TOP := trellis_optimizer
THREADS := 4

# OUTLINE VARIANT
# Release 1.2's outline is the default. Those of releases 1.1 and 1.0 stay
# buildable with OUTLINE=1_1 and OUTLINE=1_0, each in a folder of its own.
OUTLINES := 1_0 1_1 1_2
OUTLINE ?= 1_2
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of: $(OUTLINES))
endif

# PATCHED RELEASES
# Release 1.3 changes only the metal of release 1.2's routed database, and
# release 1.4 is a new layout of release 1.3's function with the macros'
# clocks gated. Release 1.5 is release 1.4's function at a core clock of
# 1.000 ns, with constraints and layout stages of its own. Release 1.6 has
# two parts with the status bridge's resets in order: 1_6 at 900 MHz on
# release 1.4's stages, and 1_6_1000 at 1.000 ns on release 1.5's.
# Release 1.7 lays out release 1.6's function again in two parts, 1_7 and
# 1_7_1000, on the stages of release 1.4 and 1.5 as release 1.6 does, with
# release 1.5's lane placement and a tree stage of its own that buffers the
# ring ports. All build on the 1.2 outline in build/RELEASE, from a copy of
# the RTL and testbench to which the patches of eco/ are applied.
ECO_RELEASES := 1_3
LAYOUT_RELEASES := 1_4 1_5 1_6 1_6_1000 1_7 1_7_1000
FAST_RELEASES := 1_5 1_6_1000 1_7_1000
RELEASE ?= $(OUTLINE)
ifneq ($(filter $(RELEASE),$(ECO_RELEASES) $(LAYOUT_RELEASES)),)
ifneq ($(OUTLINE),1_2)
$(error RELEASE=$(RELEASE) is built on the 1_2 outline)
endif
PATCH_RELEASE := $(RELEASE)
ifneq ($(filter $(RELEASE),$(ECO_RELEASES)),)
ECO_RELEASE := $(RELEASE)
else ifneq ($(filter $(RELEASE),$(FAST_RELEASES)),)
STAGE_RELEASE := 1_5
else
STAGE_RELEASE := 1_4
endif
ifneq ($(filter $(RELEASE),1_7 1_7_1000),)
PLACE_SCRIPT := flow/release_1_5/place.tcl
CTS_SCRIPT := flow/release_1_7/cts.tcl
endif
else ifneq ($(RELEASE),$(OUTLINE))
$(error RELEASE must be the outline's or one of: $(ECO_RELEASES) $(LAYOUT_RELEASES))
endif

BUILD := build/$(RELEASE)
ifdef ECO_RELEASE
SIGNOFF_CONFIG := signoff/eco_$(ECO_RELEASE)/$(TOP).toml
else ifneq ($(filter $(RELEASE),$(FAST_RELEASES)),)
SIGNOFF_CONFIG := signoff/release_$(RELEASE)/$(TOP).grade_1000.toml
else ifdef STAGE_RELEASE
SIGNOFF_CONFIG := signoff/release_$(RELEASE)/$(TOP).toml
else
SIGNOFF_CONFIG := signoff/$(TOP).toml
endif
SIGNOFF_NAME := $(TOP)-$(RELEASE)
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -D outline=$(OUTLINE)

# SOURCES
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)) if isinstance($(1), list) else $(1))' 2>/dev/null)

RTL_FILES := $(call design_field,d["files"])
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/trellis_pkg.sv rtl/cost_table_pkg.sv \
	$(filter-out rtl/trellis_pkg.sv rtl/cost_table_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field,d["bench"]["files"])
SIM_RUNS := tb/runs.txt
XPROP_BENCH := tb/xprop_tb.sv
TOP_RTL := rtl/$(TOP).sv

# CONSTRAINTS
# Release 1.5 has its own, with the core clock at 1.000 ns, which release
# 1.6's 1,000 MHz part takes too. The core period is read from the
# functional constraints, for the checks that follow it.
ifneq ($(filter $(RELEASE),$(FAST_RELEASES)),)
SDC_DIR := constraints/release_1_5
else
SDC_DIR := constraints
endif
FUNC_SDC := $(SDC_DIR)/$(TOP)_func.sdc
SDC_FILES := $(sort $(wildcard $(SDC_DIR)/*.sdc))
CORE_PERIOD_PS := $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
CORE_PERIOD_NS := $(shell awk 'BEGIN {printf "%g", $(or $(CORE_PERIOD_PS),0) / 1000}')
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LAYOUT_DIR := $(BUILD)/layout
# The placed design that equivalence and the early sign-off take. A release
# that stitches its chains after placement gives the stitched one, since its
# placed flops have open scan inputs.
ifdef STAGE_RELEASE
PLACED_STAGE := stitch
else
PLACED_STAGE := place
endif
LAYOUT_NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT_OUTLINE := flow/outline_$(OUTLINE).tcl
HANDOFF_DIR := $(BUILD)/handoff

ifdef PATCH_RELEASE
include eco/eco.mk
endif
ifdef ECO_RELEASE
include flow/eco.mk
endif
ifdef STAGE_RELEASE
include flow/release_$(STAGE_RELEASE).mk
endif
include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/abstract.mk
include scripts/array.mk
include scripts/grid.mk
include scripts/spares.mk
ifdef STAGE_RELEASE
include scripts/window.mk
endif
ifeq ($(STAGE_RELEASE),1_4)
include scripts/recovery.mk
endif

# The floorplan and track grid checks run on every outline. Release 1.1's
# fails the first, on its aspect, and release 1.0's the second, as the
# reviews of those releases found. Release 1.0's outline has no spare cells.
CHECKS += check-floorplan check-grid
ifneq ($(OUTLINE),1_0)
CHECKS += check-spares
endif
ifdef ECO_RELEASE
CHECKS += check-start
endif
ifeq ($(STAGE_RELEASE),1_4)
CHECKS += check-recovery
endif

.PHONY: model cases sim lint synth equiv equiv-place signoff-early signoff ci ci-bench ci-place clean FORCE

# CONTENT STAMPS
# A stamp holds a hash of a stage's command and of its inputs' contents, and
# is rewritten only when that hash changes. Stages depend on their stamp, so
# they rerun when content changes and not when dates do.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# MODEL
model:
	$(MAKE) -C model all

cases:
	$(MAKE) -C model cases

# SIMULATION
SIM_DIR := $(BUILD)/sim

$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) -v $(KIT_CELL_MODELS) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each line of the runs file holds the plusargs of one run, and a run passes
# when the simulator exits cleanly and the bench ends on BENCH PASS.
sim: $(SIM_DIR)/files.f $(RTL_FILES) $(BENCH_FILES) $(SIM_RUNS)
	@test -f $(SIM_RUNS) || { echo "sim: $(SIM_RUNS) is missing"; exit 1; }
	@test -n "$(CORE_PERIOD_PS)" || { echo "sim: no core clock period in $(FUNC_SDC)"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
		case "$$plusargs" in ''|'#'*) continue;; esac; \
		name=$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/ /,/g'); \
		log=$(SIM_DIR)/$$name.log; \
		if $(call sim_command,$(SIM_DIR)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(CORE_PERIOD_NS)) > $$log 2>&1 \
			&& tail -1 $$log | grep -q '^BENCH PASS'; then \
			echo "PASS $$name"; \
		else \
			echo "FAIL $$name (see $$log)"; tail -5 $$log; failed=$$((failed + 1)); \
		fi; \
	done < $(SIM_RUNS); \
	test $$failed -eq 0

# LINT
LINT_DIR := $(BUILD)/lint

lint: $(RTL_FILES)
	@mkdir -p $(LINT_DIR)
	@printf '`verilator_config\nlint_off -file "%s/*"\n' "$(FLOW_HOME)" > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $(TOP) \
		$(LINT_DIR)/kit.vlt $(RTL_FILES) $(MACRO_MODELS) -v $(KIT_CELL_MODELS)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE $(RTL_FILES)
	$(call stamp,$(call synth_command,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)),$(wildcard design.json) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $@ $(SYNTH_DIR)/stages
	$(call synth_command,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -v "^#" $(SYNTH_DIR)/results.txt
	@cat $(SYNTH_DIR)/vt.txt
	@awk '$$1 == "SL" && $$3 + 0 > 35 { print "synth: SLVT cells above 35%"; exit 1 }' $(SYNTH_DIR)/vt.txt || { rm -f $@; exit 1; }

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

equiv: $(EQUIV_DIR)/synth.pass

equiv-place: $(EQUIV_DIR)/place.pass

$(EQUIV_DIR)/synth.sha: FORCE
	$(call stamp,synth,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh)

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha $(SYNTH_NETLIST)
	rm -f $@
	$(call equiv_command,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,synth)
	touch $@

$(LAYOUT_DIR)/place.v: $(LAYOUT_DIR)/$(PLACED_STAGE).odb tools/def_netlist.tcl
	$(call def_netlist_command,$(LAYOUT_DIR)/$(PLACED_STAGE).def,$@) > $(LAYOUT_DIR)/place_netlist.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/place_netlist.log; exit 1; }

$(EQUIV_DIR)/place.sha: FORCE
	$(call stamp,place,$(LAYOUT_DIR)/place.v $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh)

$(EQUIV_DIR)/place.pass: $(EQUIV_DIR)/place.sha $(LAYOUT_DIR)/place.v
	rm -f $@
	$(call equiv_command,$(LAYOUT_DIR)/place.v,$(SYNTH_DIR)/stages,place)
	touch $@

# SIGN-OFF
signoff-early: $(LAYOUT_DIR)/$(PLACED_STAGE).odb $(ECO_DESIGN)
	$(SIGNOFF_RUN) --early $(LAYOUT_DIR)/$(PLACED_STAGE).def --out $(BUILD)/signoff_early

# The whole sign-off rebuilds every stage whose inputs changed, from
# synthesis to the hand-off views, then runs the sign-off command and the
# project's own checks. Both always run, and the target fails if either did.
# SIGNOFF_ARGS passes options to the sign-off command (--record renews the
# figures in runs/signoff.csv).
SIGNOFF_DIR := $(BUILD)/signoff/$(SIGNOFF_NAME)

signoff: handoff $(ECO_DESIGN)
	@status=0; \
	$(SIGNOFF_RUN) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The bench, coverage and mutants of a release, with the lock
ci-bench: $(ECO_DESIGN)
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# The test command. The benches run on release 1.2, on release 1.3's copy
# and on both parts of release 1.7, whose copies take every patch of
# releases 1.4 to 1.6 too. The flow places the 1.2 outline and the
# 1,000 MHz part of release 1.7.
ci:
	$(MAKE) --no-print-directory lint
	$(MAKE) -C model all check
	$(MAKE) --no-print-directory ci-bench
	$(MAKE) --no-print-directory RELEASE=1_3 lint ci-bench
	$(MAKE) --no-print-directory RELEASE=1_7 lint ci-bench
	$(MAKE) --no-print-directory RELEASE=1_7_1000 lint ci-bench
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory RELEASE=1_7_1000 ci-place

# Synthesis, the flow through placement, equivalence of the placed netlist,
# early sign-off and the floorplan check, each on the same placed design
ci-place:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(PLACED_STAGE)
	$(MAKE) --no-print-directory equiv-place
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_PLACED_DEF=$(LAYOUT_DIR)/$(PLACED_STAGE).def

clean:
	rm -rf $(SIM_DIR) $(LINT_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(LAYOUT_DIR) \
		$(BUILD)/signoff_early $(BUILD)/signoff_ci
	$(MAKE) -C model clean
