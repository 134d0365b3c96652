# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
MACRO_LIBS = $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
# Release 1.7's 1,000 MHz part is synthesized at high effort, which builds
# at medium too and keeps the better by the layout estimate. Its netlist
# at medium effort lies over the floorplan's utilization band.
ifeq ($(RELEASE),1_7_1000)
SYNTH_EFFORT := high
endif

# Arguments: output folder, SDC, RTL files
synth_command = THREADS=$(THREADS) $(if $(SYNTH_EFFORT),SYNTH_EFFORT=$(SYNTH_EFFORT) )$(SYNTH) tools/synth.tcl $(TOP) $(1) $(2) $(3)

# SIMULATION
# Arguments: file list, top, plusargs
sim_command = $(SIM) sim -f $(1) --top $(2) --threads $(THREADS) $(3)

# Arguments: file list, top, plusargs. A netlist runs with the cells' timing
# left out, from the cells' logic alone.
netlist_sim_command = $(SIM) sim -nospecify -f $(1) --top $(2) --threads $(THREADS) $(3)

# EQUIVALENCE
# Arguments: netlist, stages folder of its synthesis, work folder name
equiv_command = BUILD_DIR=$(BUILD) THREADS=$(THREADS) TOP=$(TOP) LIBS="$(strip $(SS_CELL_LIBS) $(MACRO_LIBS))" RTL_FILES="$(RTL_FILES)" \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $(1) $(2) $(3)

# Options of the layout tool's own, which the stage scripts read from a hook
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Arguments: placed DEF, Verilog netlist
def_netlist_command = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(1) NETLIST_FILE=$(2) \
	$(PNR) -exit -no_init tools/def_netlist.tcl

# VERSIONS
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(PNR) --version | head -1
	@$(SIM) --version | head -1
	@$(EQUIV) --version | head -1
