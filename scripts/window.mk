# STREAMING-WINDOW POWER
# The power check alone, over the streaming window of the sign-off workload
# (first input beat to last output beat), on the built layout, in a folder
# of its own. The recovery check of the 900 MHz parts reads it. For the
# 1,000 MHz parts it is a measurement with no limit, followed by the shares
# of the standard cells and macro clock pins. Release 1.5's runs only on its
# signed-off layout: the built views must first have the SHA-256 of its
# sign-off run r29.
WINDOW_CONFIG := $(dir $(SIGNOFF_CONFIG))streaming.toml
WINDOW_DIR := $(BUILD)/signoff_window
ifeq ($(RELEASE),1_5)
WINDOW_VIEW_SUMS := runs/r29_views.sha256
endif
ifeq ($(STAGE_RELEASE),1_5)
WINDOW_SHARES := window-shares
endif

.PHONY: signoff-window

signoff-window: handoff $(ECO_DESIGN) $(WINDOW_VIEW_SUMS)
ifdef WINDOW_VIEW_SUMS
	cd $(HANDOFF_DIR) && sha256sum --check --strict $(CURDIR)/$(WINDOW_VIEW_SUMS) \
		|| { echo "signoff-window: the built views are not those of $(WINDOW_VIEW_SUMS)"; exit 1; }
endif
	signoff run $(WINDOW_CONFIG) -D outline=$(OUTLINE) --only power --out $(WINDOW_DIR)
ifdef WINDOW_SHARES
	$(MAKE) --no-print-directory $(WINDOW_SHARES)
endif

$(WINDOW_DIR)/report.json: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(WINDOW_CONFIG) $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory signoff-window

# SHARES
# Standard-cell leakage from the window's instance table, and the macro
# clock pins' internal power from its activity and the macros' views
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64,--lef $(KIT_LEF_DIR)/$(macro).lef)
CELL_LEFS = $(foreach flavour,R L SL,--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: window-shares
window-shares:
	@test -f $(WINDOW_DIR)/power/instances.tsv || { echo "window-shares: no instance power table in $(WINDOW_DIR)"; exit 1; }
	python3 scripts/cell_kinds.py --def $(LAYOUT_DIR)/final.def $(CELL_LEFS) $(MACRO_LEFS) \
		--instances $(WINDOW_DIR)/power/instances.tsv > $(WINDOW_DIR)/cell_kinds.log
	python3 scripts/port_enables.py --activity $(WINDOW_DIR)/activity/activity.tcl --def $(LAYOUT_DIR)/final.def \
		$(MACRO_LEFS) $(foreach index,0 1 2 3,--liberty $(WINDOW_DIR)/power/macro$(index).lib) \
		--instances $(WINDOW_DIR)/power/instances.tsv > $(WINDOW_DIR)/port_enables.log
	grep -h "^FIGURE" $(WINDOW_DIR)/cell_kinds.log $(WINDOW_DIR)/port_enables.log
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		[print("FIGURE", key, value) for key, value in figures.items() if "power_mw" in key or "workload" in key]' $(WINDOW_DIR)/report.json
