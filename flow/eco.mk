# METAL-ONLY ECO
# make eco-metal LEVEL=tile|top turns the function of rtl/ into new wiring of
# the base layout's spare cells, into $(ECO_TILE_DIR) or $(ECO_TOP_DIR). The
# base is release 2.0 rebuilt from its own commit (flow/base.mk). Every cell
# stays where it is, and only the touched nets are routed again. The top is
# patched after the tile and takes the patched tile's views and GDS.
# PATCH=FILE applies a unified diff to the copy of rtl/ first, for cases.

LEVEL ?= tile
PATCH ?=
ECO_BITS ?= 4096
# Scan outputs are the layout's own chains, which the RTL ties low.
ECO_SKIPPED_PORTS := scan_out*
ECO_WORDS = --bits $(ECO_BITS) $(foreach port,$(ECO_SKIPPED_PORTS),--skip-port '$(port)')

# Base layouts and the RTL they were made from, and the folders of the change.
ECO_TILE_BASE ?= $(BASE_DIR)/banjul_tile
ECO_TOP_BASE ?= $(BASE_DIR)/banjul_det
ECO_BASE_RTL ?= $(BASE_SRC)/rtl
ECO_TILE_DIR ?= $(BUILD)/eco_tile
ECO_TOP_DIR ?= $(BUILD)/eco_top
# The base is built first, unless the change patches another layout.
ECO_BASE_DONE ?= $(BASE_DONE)
# The base's own period and tile synthesis options: release 2.0 closed at
# 769 ps, its tile synthesized without the layout margin and with SLVT
# priced at 15%. Every stage of a change runs at that period, whatever the
# flow's.
ECO_PERIOD_PS ?= 769
ECO_TILE_OPTIONS ?= derate=0.0 slvt_price=0.15
# The base's database that the stages read (ECO_BASE_DB), the level's last:
# the top's final one holds its SRAM hold buffers.
ECO_BASE_DB_tile := 5_3_eco.odb
ECO_BASE_DB_top := final.odb
$(ECO_TILE_DIR)/% $(ECO_TOP_DIR)/% eco-metal-% eco-views-tile: CLOCK_PERIOD_PS = $(ECO_PERIOD_PS)

.PHONY: eco-metal eco-metal-tile eco-metal-top eco-views-tile eco-check-test eco-limit-test

eco-metal: eco-metal-$(LEVEL)

# $(call eco-rtl-files,LEVEL,FOLDER): the level's RTL in FOLDER.
eco-rtl-files = $(shell $(PYTHON) scripts/rtl_files.py $(if $(filter top,$(1)),banjul_det --stop banjul_tile,banjul_tile) \
  --rtl $(2))

# $(call eco-level,LEVEL,DESIGN,BASE,OUT,SDC,BLACKBOXES,MACROS,PARAMETERS,LIBERTY,LEF,VIEWS,DESIGN_FILE,
#   LAYOUT_VARIABLES,MORE_CONNECTIONS): MORE_CONNECTIONS are further lists in OUT that the router stage wires,
#   each with its record of spares (NAME.txt and NAME.json).
define eco-level
eco-metal-$(1): $(4)/final.gds

# NEW RTL
$(4)/stamps/rtl: FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(PATCH) $$(wildcard rtl/*.v rtl/macros/*.v) $(12) scripts/eco_patch.py
$(4)/rtl/copied: $(4)/stamps/rtl
	rm -rf $(4)/rtl
	cp -r rtl $(4)/rtl
	$$(if $$(PATCH),patch -p1 -d $(4) --no-backup-if-mismatch < $$(PATCH))
	$(PYTHON) scripts/eco_patch.py design --design $(12) --rtl $(4)/rtl --out $(4)/design.json
	@touch $$@

# BASE SYNTHESIS
# The base's RTL is synthesized again for the choices that synthesis made,
# and must give the base layout's own netlist byte for byte.
$(4)/stamps/base: FORCE | $$(ECO_BASE_DONE)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(call eco-rtl-files,$(1),$$(ECO_BASE_RTL)) $(3)/synth.v $(5) tools/tools.mk $$(SYNTH_SCRIPT) \
	  --setting "$$(TOOL_VERSIONS)" --setting "$(8)"
$(4)/base/choices.txt: $(4)/stamps/base
	@mkdir -p $$(@D)
	$$(call synth_run,$(2),$$(@D),$(5),$(6),$(7),$(8) $$(call eco-rtl-files,$(1),$$(ECO_BASE_RTL))) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@cmp -s $$(@D)/synth.v $(3)/synth.v || { echo "eco-metal: the base RTL does not synthesize to $(3)/synth.v"; \
	  rm -f $$@; exit 1; }

# SYNTHESIS
# The level's own script and settings, and the base run's choices, so that
# the netlist is the reference that the layout is held to and keeps the
# structure of the logic that the change leaves.
$(4)/stamps/synth: FORCE | $(4)/rtl/copied $(4)/base/choices.txt
	@$$(STAMP) $$@ $$(call eco-rtl-files,$(1),$(4)/rtl) $(4)/base/choices.txt $(5) tools/tools.mk \
	  $$(SYNTH_SCRIPT) --setting "$$(TOOL_VERSIONS)" --setting "$(8)"
$(4)/synth.v: $(4)/stamps/synth
	$$(call synth_run,$(2),$(4),$(5),$(6),$(7),$(8) like=$(4)/base/choices.txt \
	  $$(call eco-rtl-files,$(1),$(4)/rtl)) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-063|PROOF-001" $(4)/synth.log

# FUNCTIONAL DIFFERENCE
$(4)/stamps/diff: FORCE | $(4)/synth.v
	@$$(STAMP) $$@ $(4)/synth.v $(3)/final.v scripts/eco_patch.py scripts/eco_netlist.py $(9) \
	  --setting "$$(ECO_WORDS)"
$(4)/patch.v $(4)/patch.json &: $(4)/stamps/diff
	$(PYTHON) scripts/eco_patch.py diff --layout $(3)/final.v --new $(4)/synth.v \
	  $(addprefix --liberty ,$(9)) $$(ECO_WORDS) --out $(4)

# MAPPING ONTO SPARE MASTERS
$(4)/stamps/map: FORCE | $(4)/patch.v
	@$$(STAMP) $$@ $(4)/patch.v $(4)/patch.json $(3)/final.def $(3)/final.v \
	  flow/settings/$(1).tcl tools/tools.mk $$(ECO_MAP_SCRIPT) scripts/eco_patch.py --setting "$$(TOOL_VERSIONS)"
# The patch may take what the clusters nearest its ends hold.
$(4)/patch_mapped.v: $(4)/stamps/map
	$(PYTHON) scripts/eco_patch.py masters --settings flow/settings/$(1).tcl --out $(4) \
	  --layout $(3)/final.v --def $(3)/final.def --lef $$(CELL_LEFS) $(10) $(addprefix --liberty ,$(9)) \
	  > $(4)/masters.txt
	$$(call eco_map_run,$(4)/patch.v,$$@,$$$$(cat $(4)/masters.txt)) \
	  > $(4)/map.log 2>&1 || { tail -20 $(4)/map.log; exit 1; }

# SLACK OF THE CUT NETS
# Where several nets of the base carry a cut's function, the router gives
# each one's setup slack, so that the spares load one with time to spare.
$(4)/stamps/slack: FORCE | $(4)/patch.v $(STAMP_DIR)/layout-kit
	@$$(call stage-stamp,SS,$(4)/patch.json $(3)/$$(ECO_BASE_DB_$(1)) $(3)/final.v $(5) $(SDC_HELPER) flow/read_kit.tcl \
	  flow/settings/$(1).tcl $$(PNR_HOOK_FILES) $(11) flow/eco_slack.tcl scripts/eco_patch.py)
$(4)/slack.txt: $(4)/stamps/slack
	$(PYTHON) scripts/eco_patch.py candidates --out $(4) --layout $(3)/final.v
	$$(call run-stage,$(4),eco_slack,flow/eco_slack.tcl,$(4)/slack.txt,SS,ECO_LEVEL=$(1) ECO_DIR=$(4) ECO_BASE_DB=$$(ECO_BASE_DB_$(1)) $(13))

# SPARES
$(4)/stamps/assign: FORCE | $(4)/patch_mapped.v $(4)/slack.txt
	@$$(STAMP) $$@ $(4)/patch_mapped.v $(4)/patch.json $(4)/slack.txt $(3)/final.def $(3)/final.v \
	  flow/settings/$(1).tcl scripts/eco_patch.py scripts/eco_netlist.py scripts/layout_db.py --setting "$$(ECO_WORDS)"
$(4)/connections.txt: $(4)/stamps/assign
	$(PYTHON) scripts/eco_patch.py assign --out $(4) --layout $(3)/final.v --def $(3)/final.def \
	  --settings flow/settings/$(1).tcl --lef $$(CELL_LEFS) $(10) $(addprefix --liberty ,$(9)) $$(ECO_WORDS) \
	  --slack $(4)/slack.txt

# ROUTER STAGE
# The base database is read, the spares rewired and only the touched nets
# routed again. The netlist it writes is then held to the new one at every
# end. The routed database is also the level's 5_3_eco.odb, which the
# project's checks read.
$(4)/stamps/route: FORCE | $(4)/connections.txt $(addprefix $(4)/,$(addsuffix .txt,$(14))) $(STAMP_DIR)/layout-kit
	@$$(call stage-stamp,SS,$(4)/connections.txt $(addprefix $(4)/,$(addsuffix .txt,$(14))) $(3)/$$(ECO_BASE_DB_$(1)) $(5) $(SDC_HELPER) \
	  flow/read_kit.tcl flow/settings/$(1).tcl $$(PNR_HOOK_FILES) $(11) flow/metal_eco.tcl flow/base_layers.tcl \
	  flow/report_stage.tcl)
$(addprefix $(4)/final,.odb .def .v .gds) &: $(4)/stamps/route
	@date +%s > $(4)/started
	$$(call run-stage,$(4),metal_eco,flow/metal_eco.tcl,$(addprefix $(4)/final,.odb .def .v .gds),SS,\
	  ECO_LEVEL=$(1) ECO_DIR=$(4) ECO_BASE_DB=$$(ECO_BASE_DB_$(1)) ECO_CONNECTIONS="connections.txt $(addsuffix .txt,$(14))" $(13))
	@echo "eco-metal-$(1): router stage $$$$(($$$$(date +%s) - $$$$(cat $(4)/started))) s"
	@cat $(4)/metal_eco.txt
	$(PYTHON) scripts/eco_patch.py check --layout $(4)/final.v --new $(4)/synth.v \
	  --spares $(4)/spares.json $(foreach list,$(14),--spares $(4)/$(list).json) $(addprefix --liberty ,$(9)) $$(ECO_WORDS) \
	  || { rm -f $(4)/final.*; exit 1; }
	ln -f $(4)/final.odb $(4)/5_3_eco.odb
endef

$(eval $(call eco-level,tile,banjul_tile,$(ECO_TILE_BASE),$(ECO_TILE_DIR),constraints/banjul_tile_func.sdc,,,$(ECO_TILE_OPTIONS),,,,\
  designs/banjul_tile.json,TILE_LAYOUT=$(ECO_TILE_BASE)))
$(eval $(call eco-level,top,banjul_det,$(ECO_TOP_BASE),$(ECO_TOP_DIR),constraints/banjul_det_func.sdc,banjul_tile,\
  $(SRAM_MACROS),$(TOP_PARAMETERS),\
  $(ECO_TILE_DIR)/banjul_tile_ss.lib $(addprefix $(KIT)/lib/NLDM/,$(addsuffix .lib,$(SRAM_MACROS))),\
  $(ECO_TILE_DIR)/banjul_tile.lef,\
  $(ECO_TILE_DIR)/banjul_tile.lef $(ECO_TILE_DIR)/banjul_tile_ss.lib $(ECO_TILE_DIR)/banjul_tile_ff.lib \
  $(ECO_TILE_DIR)/final.gds flow/settings/top_route.tcl,design.json,TOP_LAYOUT=$(ECO_TOP_BASE) TILE_LAYOUT=$(ECO_TILE_DIR),\
  hold_connections))

# SRAM INPUT HOLD
# The top's SRAM inputs under the hold aim at FF, timed on the base as
# sign-off extracts it (OpenROAD's extractor), each padded by the nearest
# free spare buffers that the patch left.
$(ECO_TOP_DIR)/stamps/hold: FORCE | $(ECO_TOP_DIR)/connections.txt $(ECO_TILE_VIEWS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(ECO_TOP_DIR)/connections.txt $(ECO_TOP_BASE)/$(ECO_BASE_DB_top) $(ECO_TOP_BASE)/final.def \
	  $(ECO_TILE_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_ROUTE) flow/extract_spef.tcl flow/eco_hold.tcl scripts/hold_spares.py \
	  scripts/layout_db.py,extract $(EXTRACT_VERSION))
$(ECO_TOP_DIR)/hold_connections.txt $(ECO_TOP_DIR)/hold_connections.json &: $(ECO_TOP_DIR)/stamps/hold
	EXTRACT_LEFS="$(CELL_LEFS) $(ECO_TILE_DIR)/banjul_tile.lef" EXTRACT_DEF=$(ECO_TOP_BASE)/final.def \
	  EXTRACT_SPEF=$(ECO_TOP_DIR)/hold.spef $(EXTRACT_RUN) flow/extract_spef.tcl > $(ECO_TOP_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/extract.log; exit 1; }
	$(call run-stage,$(ECO_TOP_DIR),eco_hold,flow/eco_hold.tcl,$(ECO_TOP_DIR)/hold_pins.txt,SS,\
	  ECO_DIR=$(ECO_TOP_DIR) ECO_BASE_DB=$(ECO_BASE_DB_top) TOP_LAYOUT=$(ECO_TOP_BASE) TILE_LAYOUT=$(ECO_TILE_DIR))
	@grep '^eco hold:' $(ECO_TOP_DIR)/logs/eco_hold.log
	$(PYTHON) scripts/hold_spares.py --settings flow/settings/top.tcl --lef $(CELL_LEFS) $(ECO_TILE_DIR)/banjul_tile.lef \
	  --def $(ECO_TOP_BASE)/final.def --pins $(ECO_TOP_DIR)/hold_pins.txt --taken $(ECO_TOP_DIR)/connections.txt \
	  --out $(ECO_TOP_DIR)/hold_connections.txt --spares-record $(ECO_TOP_DIR)/hold_connections.json \
	  --report $(ECO_TOP_DIR)/hold_report.txt

# PATCHED TILE'S VIEWS
# As the tile's own views, one corner a session, from the patched database.
# The top's change reads them, with the patched tile's GDS.
ECO_TILE_VIEWS := $(ECO_TILE_DIR)/banjul_tile.lef $(ECO_TILE_DIR)/banjul_tile_ss.lib $(ECO_TILE_DIR)/banjul_tile_ff.lib \
  $(ECO_TILE_DIR)/banjul_tile_tt.lib
eco-views-tile: $(ECO_TILE_VIEWS)
$(ECO_TILE_DIR)/stamps/views-%: FORCE | $(ECO_TILE_DIR)/final.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,$*,$(ECO_TILE_DIR)/final.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_abstract.tcl)
$(ECO_TILE_DIR)/banjul_tile.lef $(ECO_TILE_DIR)/banjul_tile_ss.lib &: $(ECO_TILE_DIR)/stamps/views-SS
	$(call run-stage,$(ECO_TILE_DIR),abstract_ss,flow/tile_abstract.tcl,$(ECO_TILE_DIR)/banjul_tile.lef \
	  $(ECO_TILE_DIR)/banjul_tile_ss.lib,SS,TILE_LAYOUT=$(ECO_TILE_DIR))
$(ECO_TILE_DIR)/banjul_tile_ff.lib: $(ECO_TILE_DIR)/stamps/views-FF
	$(call run-stage,$(ECO_TILE_DIR),abstract_ff,flow/tile_abstract.tcl,$@,FF,TILE_LAYOUT=$(ECO_TILE_DIR))
$(ECO_TILE_DIR)/banjul_tile_tt.lib: $(ECO_TILE_DIR)/stamps/views-TT
	$(call run-stage,$(ECO_TILE_DIR),abstract_tt,flow/tile_abstract.tcl,$@,TT,TILE_LAYOUT=$(ECO_TILE_DIR))
$(ECO_TOP_DIR)/stamps/diff $(ECO_TOP_DIR)/stamps/route: | $(ECO_TILE_VIEWS)

# CASES
# Both run the stage on the layout that CI builds from rtl/, with the
# rehearsal's patch of release 1.2, in a folder of their own.
ECO_CASE = $(MAKE) --no-print-directory ECO_TILE_BASE=$(TILE_DIR) ECO_BASE_RTL=rtl ECO_TILE_DIR=$(BUILD)/eco_case_tile \
  ECO_BASE_DONE= PATCH=tests/cases/eco/tile_rehearsal.patch ECO_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  ECO_TILE_OPTIONS="$(TILE_SYNTH_OPTIONS)"

# The assignment must refuse the tile rehearsal's patch under a reach of
# 10 um, where its longest net (54 um) is beyond twice the reach.
ECO_LIMIT_CASE := $(BUILD)/eco_limit_case
eco-limit-test:
	$(ECO_CASE) $(BUILD)/eco_case_tile/connections.txt
	@rm -rf $(ECO_LIMIT_CASE) && mkdir -p $(ECO_LIMIT_CASE)
	cp $(BUILD)/eco_case_tile/patch.json $(BUILD)/eco_case_tile/patch_mapped.v $(ECO_LIMIT_CASE)/
	$(PYTHON) scripts/eco_patch.py assign --out $(ECO_LIMIT_CASE) --layout $(TILE_DIR)/final.v --def $(TILE_DIR)/final.def \
	  --settings flow/settings/tile.tcl --lef $(CELL_LEFS) $(ECO_WORDS) --reach 10 > $(ECO_LIMIT_CASE)/assign.log; \
	  test $$? -eq 1 || { tail -5 $(ECO_LIMIT_CASE)/assign.log; exit 1; }
	grep "^FAIL .* nets add more than 20.0 um, twice the spare reach" $(ECO_LIMIT_CASE)/assign.log

# The end check must refuse the unchanged tile against the rehearsal's
# netlist, whose changed registers it lacks.
eco-check-test:
	$(ECO_CASE) $(BUILD)/eco_case_tile/synth.v
	$(PYTHON) scripts/eco_patch.py check --layout $(TILE_DIR)/final.v --new $(BUILD)/eco_case_tile/synth.v $(ECO_WORDS) \
	  > $(BUILD)/eco_case_tile/check_test.log; test $$? -eq 1 || { cat $(BUILD)/eco_case_tile/check_test.log; exit 1; }
	@grep -c '^FAIL' $(BUILD)/eco_case_tile/check_test.log | xargs echo "eco check refuses the unchanged tile at ends:"
