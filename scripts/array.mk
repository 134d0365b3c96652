# CHIP ARRAY
BUILD ?= build
TOP ?= trellis_optimizer
THREADS ?= 4
STA ?= sta
LAYOUT_DIR ?= $(BUILD)/layout
CHECKS_DIR ?= $(BUILD)/checks
VIEWS_DIR ?= $(CHECKS_DIR)/views
HANDOFF_DIR ?= $(BUILD)/handoff
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
FUNC_SDC ?= constraints/$(TOP)_func.sdc
SDC_FILES ?= $(sort $(wildcard constraints/*.sdc))
VIEW_SDC ?= $(CHECKS_DIR)/views_sdc/$(notdir $(FUNC_SDC))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ARRAY_DIR ?= $(CHECKS_DIR)/array
ARRAY_CORNERS ?= ss tt ff
HOP_LIMIT_PS ?= 10

# Each instance of the flat array gets its clocks through one buffer of the
# cell that the block's constraints drive its inputs with
ARRAY_CLOCK_BUFFER ?= $(firstword $(shell sed -n 's/^\s*set_driving_cell -lib_cell \([^ ]*\).*/\1/p' $(SDC_FILES)))

.PHONY: ring-hop ring-hop-selftest flat-array flat-array-selftest

# RING HOP FROM THE VIEWS
# Two instances of the Liberty view, the west's ring outputs abutted on the
# east's ring inputs, one corner a session
RING_HOP = WRAPPER=$(VIEWS_DIR)/wrapper.v VIEW_SDC=$(VIEW_SDC) $(STA) -no_init -threads $(THREADS) -exit scripts/ring_hop.tcl

# Arguments: corner, late view, early view, path of the netlist and log
# without suffix
ring_hop_run = CHECK_CORNER=$(1) VIEW_LIB=$(2) VIEW_EARLY_LIB=$(3) HOP_NETLIST=$(4).v \
	$(RING_HOP) > $(4).log 2>&1

ring-hop: $(foreach corner,$(ARRAY_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(VIEW_SDC)
	@mkdir -p $(ARRAY_DIR)
	@failed=0; \
	for corner in $(ARRAY_CORNERS); do \
		$(call ring_hop_run,$$corner,$(VIEWS_DIR)/$(TOP)_$$corner.lib,$(VIEWS_DIR)/$(TOP)_$${corner}_early.lib,$(ARRAY_DIR)/hop_$$corner) \
			|| failed=1; \
		grep -h "^FIGURE\|^FAIL\|^PASS" $(ARRAY_DIR)/hop_$$corner.log || { tail -5 $(ARRAY_DIR)/hop_$$corner.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# The early TT view with every ring input's hold constraint 500 ps longer
ring-hop-selftest: $(VIEWS_DIR)/$(TOP)_tt.lib $(VIEW_SDC)
	@mkdir -p $(ARRAY_DIR)/selftest
	awk '/^ *pin\("/ {ring = /pin\("ring_in_/} ring && /timing_type : hold_rising/ {edit = 2} \
		edit && /values\("/ {match($$0, /"[^"]*"/); split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
			text = ""; for (i = 1; i in values; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + 500); \
			$$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); edit--} {print}' \
		$(VIEWS_DIR)/$(TOP)_tt_early.lib > $(ARRAY_DIR)/selftest/$(TOP)_tt_early.lib
	@! cmp -s $(VIEWS_DIR)/$(TOP)_tt_early.lib $(ARRAY_DIR)/selftest/$(TOP)_tt_early.lib \
		|| { echo "$@: no hold constraint was raised"; exit 1; }
	$(call expect_failure,$(call ring_hop_run,tt,$(VIEWS_DIR)/$(TOP)_tt.lib,$(ARRAY_DIR)/selftest/$(TOP)_tt_early.lib,$(ARRAY_DIR)/selftest/hop_tt),$(ARRAY_DIR)/selftest/hop_tt.log)
	@grep -q "^FAIL tt: the ring hop misses hold" $(ARRAY_DIR)/selftest/hop_tt.log \
		|| { echo "$@: the check failed for another reason (see $(ARRAY_DIR)/selftest/hop_tt.log)"; exit 1; }

# FLAT ARRAY
# The routed netlist twice with the block's SPEF under each instance, timed
# against the block alone by the same script and against the views' hop.
# Corners run one after the other, since each session holds both instances.
FLAT_ARRAY = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_NETLIST=$(FINAL_NETLIST) CHECK_SDC=$(FUNC_SDC) \
	CLOCK_BUFFER=$(ARRAY_CLOCK_BUFFER) HOP_LIMIT_PS=$(HOP_LIMIT_PS) \
	$(STA) -no_init -threads $(THREADS) -exit scripts/flat_array.tcl

# Arguments: corner, instances, hop figures, path of the figures and log
# without suffix
flat_array_run = CHECK_CORNER=$(1) ARRAY_INSTANCES="$(2)" CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
	ARRAY_NETLIST=$(ARRAY_DIR)/array.v FLAT_FIGURES=$(4).txt \
	ALONE_FIGURES=$(ARRAY_DIR)/alone_$(1).txt HOP_FIGURES=$(3) $(FLAT_ARRAY) > $(4).log 2>&1

flat-array: ring-hop $(FINAL_NETLIST) $(foreach corner,$(ARRAY_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	@test -n "$(ARRAY_CLOCK_BUFFER)" || { echo "flat-array: no driving cell in $(SDC_FILES)"; exit 1; }
	@mkdir -p $(ARRAY_DIR)
	@failed=0; \
	for corner in $(ARRAY_CORNERS); do \
		for run in alone flat; do \
			instances=$$([ $$run = flat ] && echo "u_west u_east"); \
			start=$$(date +%s); \
			$(call flat_array_run,$$corner,$$instances,$(ARRAY_DIR)/hop_$$corner.log,$(ARRAY_DIR)/$${run}_$$corner) || failed=1; \
			grep -h "^FIGURE\|^FAIL" $(ARRAY_DIR)/$${run}_$$corner.log || { tail -5 $(ARRAY_DIR)/$${run}_$$corner.log; failed=1; }; \
			echo "INFO $$corner: $$run run took $$(( $$(date +%s) - start )) s"; \
		done; \
	done; \
	test $$failed -eq 0

# The TT array against its own hop figures from the last run, with the hold
# slack taken 50 ps larger
flat-array-selftest: $(FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP)_tt.spef
	@test -f $(ARRAY_DIR)/flat_tt.log || { echo "$@: no flat run at $(ARRAY_DIR)/flat_tt.log"; exit 1; }
	@mkdir -p $(ARRAY_DIR)/selftest
	awk '$$1 == "FIGURE" && $$2 == "flat_hop_setup_slack_ps_tt" {print "FIGURE ring_hop_setup_slack_ps_tt", $$3} \
		$$1 == "FIGURE" && $$2 == "flat_hop_hold_slack_ps_tt" {printf "FIGURE ring_hop_hold_slack_ps_tt %.1f\n", $$3 + 50}' \
		$(ARRAY_DIR)/flat_tt.log > $(ARRAY_DIR)/selftest/hop_tt.log
	@test $$(wc -l < $(ARRAY_DIR)/selftest/hop_tt.log) -eq 2 || { echo "$@: no hop figures in $(ARRAY_DIR)/flat_tt.log"; exit 1; }
	$(call expect_failure,$(call flat_array_run,tt,u_west u_east,$(ARRAY_DIR)/selftest/hop_tt.log,$(ARRAY_DIR)/selftest/flat_tt),$(ARRAY_DIR)/selftest/flat_tt.log)
	@grep -q "^FAIL tt: the hop's hold slack" $(ARRAY_DIR)/selftest/flat_tt.log \
		&& ! grep -q "^FAIL tt: the hop's setup slack" $(ARRAY_DIR)/selftest/flat_tt.log \
		|| { echo "$@: the check failed for another reason (see $(ARRAY_DIR)/selftest/flat_tt.log)"; exit 1; }
