# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
ROUTED_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
ABSTRACT_LEF ?= $(LAYOUT_DIR)/$(TOP).lef
SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.txt
VIEWS_DIR ?= $(CHECKS_DIR)/views
SLVT_LAYOUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/route.def \
	$(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/place.def) $(LAYOUT_DIR)/final.def)
CHECK_CORNERS := ss tt ff
STA ?= sta

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PLACED_DEF ?= $(LAYOUT_DIR)/place.def
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

CHECKS := check-xprop check-slvt check-clocks check-m7 check-abutment check-views check-scan \
	check-spread check-timing-excerpts check-abstract array-route ring-hop flat-array

.PHONY: checks checks-selftest views $(CHECKS) $(addsuffix -selftest,$(CHECKS))

# Every check runs, and the target fails if any of them failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

checks-selftest:
	@failed=""; \
	for check in $(CHECKS); do \
		echo "== $$check-selftest"; \
		$(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check-selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "self-tests passed"

# A self-test runs its check on a broken copy and passes when the check
# fails after it has measured
define expect_failure
	@if $(1) > $(2) 2>&1; then \
		echo "$@: the check passed a broken input (see $(2))"; exit 1; \
	fi
	@grep -q "^FIGURE" $(2) || { echo "$@: the check broke before it measured (see $(2))"; exit 1; }
	@grep -h "^FIGURE\|^FAIL\|^UNKNOWN\|^MISMATCH" $(2) | head -8
	@echo "$@: the check failed as it should"
endef

# X PROPAGATION
XPROP_DIR := $(CHECKS_DIR)/xprop

$(XPROP_DIR)/files.f: FORCE $(RTL_FILES) $(XPROP_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) -v $(KIT_CELL_MODELS) $(XPROP_BENCH) > $@

check-xprop: $(XPROP_DIR)/files.f
	@$(call sim_command,$<,xprop_tb,) > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; grep -h "^FIGURE\|^UNKNOWN\|^INFO" $(XPROP_DIR)/xprop.log; \
	test $$status -eq 0 && tail -1 $(XPROP_DIR)/xprop.log | grep -q '^BENCH PASS' \
		|| { echo "check-xprop: failed (see $(XPROP_DIR)/xprop.log)"; exit 1; }

# Copy of the top whose ring reset never reaches its synchronizers
check-xprop-selftest: $(XPROP_DIR)/files.f
	@mkdir -p $(XPROP_DIR)/selftest
	sed 's/^\(\s*\.d\s*\)(ring_rst_n),/\1(1'"'"'b1),/' $(TOP_RTL) > $(XPROP_DIR)/selftest/$(TOP).sv
	sed 's#^$(TOP_RTL)$$#$(XPROP_DIR)/selftest/$(TOP).sv#' $< > $(XPROP_DIR)/selftest/files.f
	$(call expect_failure,$(call sim_command,$(XPROP_DIR)/selftest/files.f,xprop_tb,),$(XPROP_DIR)/selftest/xprop.log)

# THRESHOLD MIX
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_LAYOUT)

check-slvt-selftest: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)/slvt
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $< > $(CHECKS_DIR)/slvt/all_slvt.def
	$(call expect_failure,python3 scripts/check_slvt.py $(CHECKS_DIR)/slvt/all_slvt.def,$(CHECKS_DIR)/slvt/selftest.log)

# CLOCK TREE
CLOCKS_DIR := $(CHECKS_DIR)/clocks
CLOCKS_DEF ?= $(ROUTED_DEF)
CHECK_CLOCKS = $(CHECK_ENV) MAX_INSERTION_PS=350 MAX_SKEW_PS=80 CHECK_SDC=$(FUNC_SDC) \
	$(OPENROAD) -exit -no_init scripts/check_clocks.tcl

check-clocks:
	@test -f $(CLOCKS_DEF) || { echo "check-clocks: no routed DEF at $(CLOCKS_DEF)"; exit 1; }
	@mkdir -p $(CLOCKS_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_DEF=$(CLOCKS_DEF) CLOCKS_SPEF=$(CLOCKS_DIR)/$$corner.spef $(CHECK_CLOCKS) > $(CLOCKS_DIR)/$$corner.log 2>&1 || failed=1; \
		grep -h "^FIGURE\|^FAIL\|^PASS\|^INFO\|^TABLE" $(CLOCKS_DIR)/$$corner.log || tail -5 $(CLOCKS_DIR)/$$corner.log; \
	done; \
	test $$failed -eq 0

# The placed layout has no clock tree yet, and a copy of the routed DEF has
# one rate table macro's clock pin taken off its net
check-clocks-selftest: $(PLACED_DEF)
	@mkdir -p $(CLOCKS_DIR)
	$(call expect_failure,CHECK_CORNER=tt CHECK_DEF=$< CLOCKS_SPEF=$(CLOCKS_DIR)/selftest.spef $(CHECK_CLOCKS),$(CLOCKS_DIR)/selftest.log)
	sed 's/ ( u_rate_table\.u_ram_low\.u_macro clk )//' $(CLOCKS_DEF) > $(CLOCKS_DIR)/unclocked_macro.def
	$(call expect_failure,CHECK_CORNER=tt CHECK_DEF=$(CLOCKS_DIR)/unclocked_macro.def CLOCKS_SPEF=$(CLOCKS_DIR)/unclocked_macro.spef $(CHECK_CLOCKS),$(CLOCKS_DIR)/selftest_macro.log)
	@grep -q "^FAIL macro clock pin u_rate_table.u_ram_low.u_macro/clk has no clock arrival" $(CLOCKS_DIR)/selftest_macro.log \
		|| { echo "$@: no FAIL line for the unclocked macro clock pin"; exit 1; }

# M7
M7_DIR := $(CHECKS_DIR)/m7

check-m7:
	@test -f $(ROUTED_DEF) || { echo "check-m7: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	python3 scripts/check_m7.py $(ROUTED_DEF) --tech-lef $(TECH_LEF)

# The placed DEF with one net routed on M2 and M3 must pass. Its copy with a
# signal wire and a supply strap on M7 must fail.
check-m7-selftest: $(PLACED_DEF)
	@mkdir -p $(M7_DIR)
	awk '/^    - _000001_ /{sub(/ \+ USE SIGNAL ;$$/, " + USE SIGNAL + ROUTED M2 ( 1000 2000 ) ( 3000 2000 ) VIA23 NEW M3 ( 3000 2000 ) ( 3000 4000 ) ;")} {print}' \
		$< > $(M7_DIR)/routed_net.def
	python3 scripts/check_m7.py $(M7_DIR)/routed_net.def --tech-lef $(TECH_LEF) > $(M7_DIR)/routed_net.log \
		|| { cat $(M7_DIR)/routed_net.log; exit 1; }
	awk '/^    - _000002_ /{sub(/ \+ USE SIGNAL ;$$/, " + USE SIGNAL + ROUTED M6 ( 1000 2000 ) VIA67 NEW M7 ( 1000 2000 ) ( 5000 2000 ) ;")} \
		/^      \+ ROUTED M4 0 \+ SHAPE STRIPE/ && !done {print "      + ROUTED M7 216 + SHAPE STRIPE ( 0 5000 ) ( 100000 5000 )"; sub(/\+ ROUTED/, "NEW"); done = 1} {print}' \
		$(M7_DIR)/routed_net.def > $(M7_DIR)/m7_misused.def
	$(call expect_failure,python3 scripts/check_m7.py $(M7_DIR)/m7_misused.def --tech-lef $(TECH_LEF),$(M7_DIR)/selftest.log)

# ABUTMENT
ABUTMENT_DIR := $(CHECKS_DIR)/abutment

check-abutment:
	@test -f $(ABSTRACT_LEF) || { echo "check-abutment: no LEF abstract at $(ABSTRACT_LEF)"; exit 1; }
	python3 scripts/check_abutment.py $(ABSTRACT_LEF) --macro $(TOP)

# An abstract of the placed layout must pass, and its copy with
# ring_in_valid one track higher must fail
check-abutment-selftest: $(PLACED_DEF)
	@mkdir -p $(ABUTMENT_DIR)
	$(CHECK_ENV) CHECK_DEF=$< ABSTRACT_LEF=$(ABUTMENT_DIR)/placed.lef \
		$(OPENROAD) -exit -no_init scripts/placed_abstract.tcl > $(ABUTMENT_DIR)/placed_abstract.log 2>&1 \
		|| { tail -5 $(ABUTMENT_DIR)/placed_abstract.log; exit 1; }
	python3 scripts/check_abutment.py $(ABUTMENT_DIR)/placed.lef --macro $(TOP)
	awk '/^  PIN ring_in_valid$$/{pin = 1} pin && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0; pin = 0} {print}' \
		$(ABUTMENT_DIR)/placed.lef > $(ABUTMENT_DIR)/moved_ring_pin.lef
	$(call expect_failure,python3 scripts/check_abutment.py $(ABUTMENT_DIR)/moved_ring_pin.lef --macro $(TOP),$(ABUTMENT_DIR)/selftest.log)

# LIBERTY VIEWS
# Views and the port timing of the block are taken from an SDC without
# set_driving_cell, whose cell would count into every arc of the view. The
# functional copy also leaves scan_en free at a zero budget, so that the views
# carry its setup and hold arcs for the chip's shift mode. An arc depends on
# neither the budget nor the period. A port bound of one core period, clock
# latency counted, takes the place of the crossing bound where the budget's
# reference is the other clock, since a view cannot leave latency out.
VIEW_SDC_DIR := $(CHECKS_DIR)/views_sdc
VIEW_SDC := $(VIEW_SDC_DIR)/$(notdir $(FUNC_SDC))
BLOCK_TIMING = $(CHECK_ENV) VIEW_SDC=$(VIEW_SDC) WRAPPER=$(VIEWS_DIR)/wrapper.v
SCAN_ENABLE_BUDGET = set_input_delay 0 -clock clk [get_ports scan_en]\nset_input_delay 0 -clock ring_clk -add_delay [get_ports scan_en]\nset_max_delay $(CORE_PERIOD_PS) -from [get_ports scan_en]

$(VIEW_SDC): $(SDC_FILES) scripts/checks.mk
	@test -n "$(CORE_PERIOD_PS)" || { echo "views: no core clock period in $(FUNC_SDC)"; exit 1; }
	@mkdir -p $(@D)
	for file in $(SDC_FILES); do sed '/^\s*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	sed -i 's/^set_case_analysis 0 \[get_ports scan_en\]$$/$(SCAN_ENABLE_BUDGET)/' $@
	@grep -q 'ring_clk -add_delay \[get_ports scan_en\]' $@ || { echo "views: scan_en is still held in $@"; rm -f $@; exit 1; }

# Each corner has a late view for setup and an early view for hold, which a
# timer reads with read_liberty -max and -min.
views: $(foreach corner,$(CHECK_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner)_early.lib)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%_early.lib: $(VIEW_SDC) scripts/block_timing.tcl $(wildcard $(ROUTED_DEF))
	@test -f $(ROUTED_DEF) || { echo "views: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@mkdir -p $(@D)
	TIMING_TASK=view CHECK_CORNER=$* CHECK_DEF=$(ROUTED_DEF) \
		VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib VIEW_EARLY_LIB=$(VIEWS_DIR)/$(TOP)_$*_early.lib $(BLOCK_TIMING) \
		$(OPENROAD) -exit -no_init scripts/block_timing.tcl > $(VIEWS_DIR)/view_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_DIR)/view_$*.log; rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*_early.lib; exit 1; }

check-views:
	@test -f $(ROUTED_DEF) || { echo "check-views: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@$(MAKE) --no-print-directory views
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
		TIMING_TASK=block CHECK_CORNER=$$corner CHECK_DEF=$(ROUTED_DEF) PORT_TIMING=$(VIEWS_DIR)/block_$$corner.txt \
			$(BLOCK_TIMING) $(OPENROAD) -exit -no_init scripts/block_timing.tcl > $(VIEWS_DIR)/block_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_DIR)/block_$$corner.log; failed=1; continue; }; \
		TIMING_TASK=model CHECK_CORNER=$$corner VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$$corner.lib \
			VIEW_EARLY_LIB=$(VIEWS_DIR)/$(TOP)_$${corner}_early.lib PORT_TIMING=$(VIEWS_DIR)/model_$$corner.txt \
			$(BLOCK_TIMING) $(STA) -no_init -threads $(THREADS) -exit scripts/block_timing.tcl > $(VIEWS_DIR)/model_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_DIR)/model_$$corner.log; failed=1; continue; }; \
		python3 scripts/compare_views.py $$corner $(VIEWS_DIR)/block_$$corner.txt $(VIEWS_DIR)/model_$$corner.txt || failed=1; \
	done; \
	test $$failed -eq 0

# A trial view of the placed layout is compared with itself, which must
# pass, and with a copy whose first setup time is 20 ps longer, which must fail
VIEWS_TRIAL_DIR := $(CHECKS_DIR)/views_trial
VIEWS_TRIAL = $(CHECK_ENV) VIEW_SDC=$(VIEW_SDC) WRAPPER=$(VIEWS_TRIAL_DIR)/wrapper.v CHECK_CORNER=tt

check-views-selftest: $(PLACED_DEF) $(VIEW_SDC)
	@mkdir -p $(VIEWS_TRIAL_DIR)
	TIMING_TASK=view CHECK_DEF=$< ALLOW_PLACEMENT_ESTIMATE=1 VIEW_LIB=$(VIEWS_TRIAL_DIR)/placed_tt.lib \
		VIEW_EARLY_LIB=$(VIEWS_TRIAL_DIR)/early_tt.lib $(VIEWS_TRIAL) \
		$(OPENROAD) -exit -no_init scripts/block_timing.tcl > $(VIEWS_TRIAL_DIR)/view.log 2>&1 \
		|| { tail -5 $(VIEWS_TRIAL_DIR)/view.log; exit 1; }
	awk '/timing_type : setup_rising/ && !done {edit = 2; done = 1} \
		edit && /values\(/ {match($$0, /-?[0-9.]+/); $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 20) substr($$0, RSTART + RLENGTH); edit--} {print}' \
		$(VIEWS_TRIAL_DIR)/placed_tt.lib > $(VIEWS_TRIAL_DIR)/shifted_tt.lib
	for view in placed shifted; do \
		TIMING_TASK=model VIEW_LIB=$(VIEWS_TRIAL_DIR)/$${view}_tt.lib VIEW_EARLY_LIB=$(VIEWS_TRIAL_DIR)/early_tt.lib \
			PORT_TIMING=$(VIEWS_TRIAL_DIR)/$$view.txt $(VIEWS_TRIAL) \
			$(STA) -no_init -threads $(THREADS) -exit scripts/block_timing.tcl > $(VIEWS_TRIAL_DIR)/$$view.log 2>&1 \
			|| { tail -5 $(VIEWS_TRIAL_DIR)/$$view.log; exit 1; }; \
	done
	python3 scripts/compare_views.py tt $(VIEWS_TRIAL_DIR)/placed.txt $(VIEWS_TRIAL_DIR)/placed.txt
	$(call expect_failure,python3 scripts/compare_views.py tt $(VIEWS_TRIAL_DIR)/placed.txt $(VIEWS_TRIAL_DIR)/shifted.txt,$(VIEWS_TRIAL_DIR)/selftest.log)

# SCAN SHIFT
# The kit's cell models exist for RVT only, so run-time copies are renamed
# for LVT and SLVT. The UDPs stay in the RVT copy, which is read first.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CELL_GROUPS := SEQ AO INVBUF OA SIMPLE
SCAN_ARGS = $(shell awk 'NR > 1 {count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $(SCAN_REPORT) 2>/dev/null)

$(SCAN_DIR)/cells.f: FORCE
	@mkdir -p $(SCAN_DIR)/cells
	@rm -f $@
	@for group in $(SCAN_CELL_GROUPS); do \
		source=$$(ls $(KIT_CELL_DIR)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
		cp $$source $(SCAN_DIR)/cells/$${group}_R.v; \
		printf -- '-v\n%s\n' $(SCAN_DIR)/cells/$${group}_R.v >> $@; \
		for flavour in L SL; do \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e '/^primitive/,/^endprimitive/d' $$source \
				> $(SCAN_DIR)/cells/$${group}_$$flavour.v; \
			printf -- '-v\n%s\n' $(SCAN_DIR)/cells/$${group}_$$flavour.v >> $@; \
		done; \
	done

# Arguments: netlist, work folder
scan_shift = { echo $(1); printf '%s\n' $(MACRO_MODELS); cat $(SCAN_DIR)/cells.f; echo scripts/scan_tb.sv; } > $(2)/files.f \
	&& $(call netlist_sim_command,$(2)/files.f,scan_tb,$(SCAN_ARGS))

check-scan: $(SCAN_DIR)/cells.f
	@test -f $(SCAN_NETLIST) || { echo "check-scan: no final netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "check-scan: no chain report at $(SCAN_REPORT)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/final
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/final) > $(SCAN_DIR)/final/scan.log 2>&1; \
	status=$$?; grep -h "^PASS\|^FAIL\|^MISMATCH\|^FIGURE" $(SCAN_DIR)/final/scan.log; \
	test $$status -eq 0 && tail -1 $(SCAN_DIR)/final/scan.log | grep -q '^BENCH PASS' \
		|| { echo "check-scan: failed (see $(SCAN_DIR)/final/scan.log)"; exit 1; }

# The placed netlist with one flop's scan input tied low
check-scan-selftest: $(SCAN_DIR)/cells.f $(PLACED_DEF)
	@mkdir -p $(SCAN_DIR)/selftest
	$(call def_netlist_command,$(PLACED_DEF),$(SCAN_DIR)/selftest/placed.v) > $(SCAN_DIR)/selftest/netlist.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/selftest/netlist.log; exit 1; }
	awk '/\.SI\(/ && !done {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1} {print}' \
		$(SCAN_DIR)/selftest/placed.v > $(SCAN_DIR)/selftest/tied.v
	$(call expect_failure,$(call scan_shift,$(SCAN_DIR)/selftest/tied.v,$(SCAN_DIR)/selftest),$(SCAN_DIR)/selftest/scan.log)

# CROSSING SPREAD
# The functional constraints bound each Gray pointer bit and handshake toggle
# to half a core period, and the arrivals of one pointer's bits must spread
# over less than that. The bound is read from the release's constraints.
SPREAD_DIR := $(CHECKS_DIR)/spread
SPREAD_SDC ?= $(FUNC_SDC)
SPREAD_BOUND_PS = $(shell sed -n 's/^set_max_delay \([0-9.]*\) -from \[get_cells u_ring_bridge\.u_fifo\.read_gray_q\*\].*/\1/p' $(SPREAD_SDC))
SPREAD = $(CHECK_ENV) CHECK_DEF=$(ROUTED_DEF) SPREAD_BOUND_PS=$(SPREAD_BOUND_PS) \
	$(PNR) -exit -no_init scripts/crossing_spread.tcl

check-spread:
	@test -f $(ROUTED_DEF) || { echo "check-spread: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@test -n "$(SPREAD_BOUND_PS)" || { echo "FAIL check-spread: no bound on the read pointer's Gray bits in $(SPREAD_SDC)"; exit 1; }
	@mkdir -p $(SPREAD_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef CHECK_SDC=$(SPREAD_SDC) $(SPREAD) > $(SPREAD_DIR)/$$corner.log 2>&1 || failed=1; \
		grep -h "^PASS\|^FAIL\|^FIGURE" $(SPREAD_DIR)/$$corner.log || { tail -5 $(SPREAD_DIR)/$$corner.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# The same layout at TT with a heavy load on one read pointer bit, and the
# check on constraints without the bound that it reads
check-spread-selftest:
	@mkdir -p $(SPREAD_DIR)/selftest
	sed '$$a set_load 300 [get_nets -of_objects [get_pins {u_ring_bridge.u_fifo.read_gray_q[1]*/QN}]]' \
		$(FUNC_SDC) > $(SPREAD_DIR)/selftest/slow_bit.sdc
	sed -i 's|\[file dirname \[info script\]\]|$(abspath $(dir $(FUNC_SDC)))|' $(SPREAD_DIR)/selftest/slow_bit.sdc
	$(call expect_failure,CHECK_CORNER=tt CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_tt.spef CHECK_SDC=$(SPREAD_DIR)/selftest/slow_bit.sdc $(SPREAD),$(SPREAD_DIR)/selftest/spread.log)
	sed '/^set_max_delay [0-9.]* -from \[get_cells u_ring_bridge\.u_fifo\.read_gray_q\*\]/d' $(SPREAD_SDC) > $(SPREAD_DIR)/selftest/no_bound.sdc
	@if $(MAKE) --no-print-directory check-spread SPREAD_SDC=$(SPREAD_DIR)/selftest/no_bound.sdc > $(SPREAD_DIR)/selftest/no_bound.log 2>&1; then \
		echo "$@: the check passed constraints without the Gray pointer bound"; exit 1; \
	fi
	@grep "^FAIL check-spread: no bound" $(SPREAD_DIR)/selftest/no_bound.log \
		|| { echo "$@: no FAIL line for the missing bound (see $(SPREAD_DIR)/selftest/no_bound.log)"; exit 1; }

# TIMING EXCERPTS
# Worst endpoints and paths by mode, and scan_en's slack in shift mode, read
# from the sign-off run's timing reports for the run record
SIGNOFF_TIMING ?= $(SIGNOFF_DIR)/timing
EXCERPTS_DIR := $(CHECKS_DIR)/excerpts

check-timing-excerpts:
	@mkdir -p $(EXCERPTS_DIR)
	@python3 scripts/timing_excerpts.py $(SIGNOFF_TIMING) > $(EXCERPTS_DIR)/timing.txt; \
	status=$$?; grep -h "^FIGURE\|^FAIL\|^timing-excerpts" $(EXCERPTS_DIR)/timing.txt; exit $$status

# A copy of the reports in which scan_en reaches no pin at FF
check-timing-excerpts-selftest:
	@test -d $(SIGNOFF_TIMING) || { echo "$@: no timing reports at $(SIGNOFF_TIMING)"; exit 1; }
	@rm -rf $(EXCERPTS_DIR)/selftest && mkdir -p $(EXCERPTS_DIR)/selftest
	cp -r $(SIGNOFF_TIMING)/func $(SIGNOFF_TIMING)/shift $(EXCERPTS_DIR)/selftest/
	awk -F '\t' '!($$1 == "slack" && $$7 == "scan_en")' $(SIGNOFF_TIMING)/shift/FF/sta.tsv > $(EXCERPTS_DIR)/selftest/shift/FF/sta.tsv
	$(call expect_failure,python3 scripts/timing_excerpts.py $(EXCERPTS_DIR)/selftest,$(EXCERPTS_DIR)/selftest/excerpts.log)
