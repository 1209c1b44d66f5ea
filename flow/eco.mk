# METAL-ONLY ECO
# make eco-metal LEVEL=tile PATCH=FILE takes a unified diff against rtl/,
# resynthesizes that level and wires the change into the released layout with
# its spare cells, into $(BUILD)/eco_tile or $(BUILD)/eco_top. Every cell
# stays where it is, and only the touched nets are routed again.

LEVEL ?= tile
PATCH ?=
ECO_BITS ?= 4096
# Scan outputs are the layout's own chains, which the RTL ties low.
ECO_SKIPPED_PORTS := scan_out*
ECO_WORDS = --bits $(ECO_BITS) $(foreach port,$(ECO_SKIPPED_PORTS),--skip-port '$(port)')

.PHONY: eco-metal eco-metal-tile eco-metal-top eco-check-test eco-limit-test

eco-metal: eco-metal-$(LEVEL)

# $(call eco-rtl-files,LEVEL): the patched RTL of the level, once it is
# written; $(call eco-base-files,LEVEL): the committed RTL of the level.
eco-rtl-files = $(shell $(PYTHON) scripts/rtl_files.py $(if $(filter top,$(1)),banjul_det --stop banjul_tile,banjul_tile) \
  --rtl $(BUILD)/eco_$(1)/rtl)
eco-base-files = $(shell $(PYTHON) scripts/rtl_files.py $(if $(filter top,$(1)),banjul_det --stop banjul_tile,banjul_tile))

# $(call eco-level,LEVEL,DESIGN,LAYOUT_DIR,SDC,BLACKBOXES,MACROS,PARAMETERS,LIBERTY,LEF,VIEWS,DESIGN_FILE)
define eco-level
eco-metal-$(1): $(BUILD)/eco_$(1)/final.gds

# PATCHED RTL
$(STAMP_DIR)/eco-rtl-$(1): FORCE
	@test -n "$$(PATCH)" || { echo "eco-metal: PATCH= names no patch"; exit 1; }
	@$$(STAMP) $$@ $$(PATCH) $$(wildcard rtl/*.v rtl/macros/*.v) $(11) scripts/eco_patch.py
$(BUILD)/eco_$(1)/rtl/patched: $(STAMP_DIR)/eco-rtl-$(1)
	rm -rf $(BUILD)/eco_$(1)/rtl
	@mkdir -p $(BUILD)/eco_$(1)
	cp -r rtl $(BUILD)/eco_$(1)/rtl
	patch -p1 -d $(BUILD)/eco_$(1) --no-backup-if-mismatch < $$(PATCH)
	$(PYTHON) scripts/eco_patch.py design --design $(11) --rtl $(BUILD)/eco_$(1)/rtl --out $(BUILD)/eco_$(1)/design.json
	@touch $$@

# RELEASED SYNTHESIS
# The committed RTL is synthesized again for the choices that synthesis made,
# and must give the layout's own netlist byte for byte.
$(STAMP_DIR)/eco-base-$(1): FORCE
	@$$(STAMP) $$@ $$(call eco-base-files,$(1)) $(3)/synth.v $(4) tools/tools.mk $$(SYNTH_SCRIPT) \
	  --setting "$$(TOOL_VERSIONS)" --setting "$(7)"
$(BUILD)/eco_$(1)/base/choices.txt: $(STAMP_DIR)/eco-base-$(1)
	@mkdir -p $$(@D)
	$$(call synth_run,$(2),$$(@D),$(4),$(5),$(6),$(7) $$(call eco-base-files,$(1))) \
	  > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@cmp -s $$(@D)/synth.v $(3)/synth.v || { echo "eco-metal: the committed RTL does not synthesize to $(3)/synth.v"; \
	  rm -f $$@; exit 1; }

# SYNTHESIS
# The level's own script and settings, and the released run's choices, so
# that the netlist is the reference that the layout is held to and keeps the
# structure of the logic that the patch leaves.
$(STAMP_DIR)/eco-synth-$(1): FORCE | $(BUILD)/eco_$(1)/rtl/patched $(BUILD)/eco_$(1)/base/choices.txt
	@$$(STAMP) $$@ $$(call eco-rtl-files,$(1)) $(BUILD)/eco_$(1)/base/choices.txt $(4) tools/tools.mk \
	  $$(SYNTH_SCRIPT) --setting "$$(TOOL_VERSIONS)" --setting "$(7)"
$(BUILD)/eco_$(1)/synth.v: $(STAMP_DIR)/eco-synth-$(1)
	$$(call synth_run,$(2),$(BUILD)/eco_$(1),$(4),$(5),$(6),$(7) like=$(BUILD)/eco_$(1)/base/choices.txt \
	  $$(call eco-rtl-files,$(1))) > $(BUILD)/eco_$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/eco_$(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-063|PROOF-001" $(BUILD)/eco_$(1)/synth.log

# FUNCTIONAL DIFFERENCE
$(STAMP_DIR)/eco-diff-$(1): FORCE | $(BUILD)/eco_$(1)/synth.v
	@$$(STAMP) $$@ $(BUILD)/eco_$(1)/synth.v $(3)/final.v scripts/eco_patch.py scripts/eco_netlist.py $(8) \
	  --setting "$$(ECO_WORDS)"
$(BUILD)/eco_$(1)/patch.v $(BUILD)/eco_$(1)/patch.json &: $(STAMP_DIR)/eco-diff-$(1)
	$(PYTHON) scripts/eco_patch.py diff --layout $(3)/final.v --new $(BUILD)/eco_$(1)/synth.v \
	  $(addprefix --liberty ,$(8)) $$(ECO_WORDS) --out $(BUILD)/eco_$(1)

# MAPPING ONTO SPARE MASTERS
$(STAMP_DIR)/eco-map-$(1): FORCE | $(BUILD)/eco_$(1)/patch.v
	@$$(STAMP) $$@ $(BUILD)/eco_$(1)/patch.v $(BUILD)/eco_$(1)/patch.json $(3)/final.def $(3)/final.v \
	  flow/settings/$(1).tcl tools/tools.mk $$(ECO_MAP_SCRIPT) scripts/eco_patch.py --setting "$$(TOOL_VERSIONS)"
# The patch may take what the clusters nearest its ends hold.
$(BUILD)/eco_$(1)/patch_mapped.v: $(STAMP_DIR)/eco-map-$(1)
	$(PYTHON) scripts/eco_patch.py masters --settings flow/settings/$(1).tcl --out $(BUILD)/eco_$(1) \
	  --layout $(3)/final.v --def $(3)/final.def --lef $$(CELL_LEFS) $(9) $(addprefix --liberty ,$(8)) \
	  > $(BUILD)/eco_$(1)/masters.txt
	$$(call eco_map_run,$(BUILD)/eco_$(1)/patch.v,$$@,$$$$(cat $(BUILD)/eco_$(1)/masters.txt)) \
	  > $(BUILD)/eco_$(1)/map.log 2>&1 || { tail -20 $(BUILD)/eco_$(1)/map.log; exit 1; }

# SPARES
$(STAMP_DIR)/eco-assign-$(1): FORCE | $(BUILD)/eco_$(1)/patch_mapped.v
	@$$(STAMP) $$@ $(BUILD)/eco_$(1)/patch_mapped.v $(BUILD)/eco_$(1)/patch.json $(3)/final.def $(3)/final.v \
	  flow/settings/$(1).tcl scripts/eco_patch.py scripts/eco_netlist.py scripts/layout_db.py --setting "$$(ECO_WORDS)"
$(BUILD)/eco_$(1)/connections.txt: $(STAMP_DIR)/eco-assign-$(1)
	$(PYTHON) scripts/eco_patch.py assign --out $(BUILD)/eco_$(1) --layout $(3)/final.v --def $(3)/final.def \
	  --settings flow/settings/$(1).tcl --lef $$(CELL_LEFS) $(9) $(addprefix --liberty ,$(8)) $$(ECO_WORDS)

# ROUTER STAGE
# The released database is read, the spares rewired and only the touched nets
# routed again. The netlist it writes is then held to the new one at every end.
ECO_$(1)_FINAL := $(addprefix $(BUILD)/eco_$(1)/final,.odb .def .v .gds)
$(STAMP_DIR)/eco-route-$(1): FORCE | $(BUILD)/eco_$(1)/connections.txt $(STAMP_DIR)/layout-kit
	@$$(call stage-stamp,SS,$(BUILD)/eco_$(1)/connections.txt $(3)/5_3_eco.odb $(4) $(SDC_HELPER) \
	  flow/read_kit.tcl flow/settings/$(1).tcl $$(PNR_HOOK_FILES) $(10) flow/metal_eco.tcl flow/report_stage.tcl)
$$(ECO_$(1)_FINAL) &: $(STAMP_DIR)/eco-route-$(1)
	@date +%s > $(BUILD)/eco_$(1)/started
	$$(call run-stage,$(BUILD)/eco_$(1),metal_eco,flow/metal_eco.tcl,$$(ECO_$(1)_FINAL),SS,ECO_LEVEL=$(1) ECO_DIR=$(BUILD)/eco_$(1))
	@echo "eco-metal-$(1): router stage $$$$(($$$$(date +%s) - $$$$(cat $(BUILD)/eco_$(1)/started))) s"
	@cat $(BUILD)/eco_$(1)/metal_eco.txt
	$(PYTHON) scripts/eco_patch.py check --layout $(BUILD)/eco_$(1)/final.v --new $(BUILD)/eco_$(1)/synth.v \
	  --spares $(BUILD)/eco_$(1)/spares.json $(addprefix --liberty ,$(8)) $$(ECO_WORDS) || { rm -f $$(ECO_$(1)_FINAL); exit 1; }
endef

$(eval $(call eco-level,tile,banjul_tile,$(TILE_DIR),constraints/banjul_tile_func.sdc,,,,,,,designs/banjul_tile.json))
$(eval $(call eco-level,top,banjul_det,$(TOP_DIR),constraints/banjul_det_func.sdc,banjul_tile,$(SRAM_MACROS),$(TOP_PARAMETERS),\
  $(TILE_DIR)/banjul_tile_ss.lib $(addprefix $(KIT)/lib/NLDM/,$(addsuffix .lib,$(SRAM_MACROS))),$(TILE_DIR)/banjul_tile.lef,\
  $(TILE_VIEWS) $(TILE_DIR)/final.gds flow/settings/top_route.tcl,design.json))

# The assignment must refuse the tile rehearsal's patch under a reach of
# 10 um, where its longest net (54 um) is beyond twice the reach.
ECO_LIMIT_CASE := $(BUILD)/eco_limit_case
eco-limit-test: PATCH = tests/cases/eco/tile_rehearsal.patch
eco-limit-test: $(BUILD)/eco_tile/connections.txt
	@rm -rf $(ECO_LIMIT_CASE) && mkdir -p $(ECO_LIMIT_CASE)
	cp $(BUILD)/eco_tile/patch.json $(BUILD)/eco_tile/patch_mapped.v $(ECO_LIMIT_CASE)/
	$(PYTHON) scripts/eco_patch.py assign --out $(ECO_LIMIT_CASE) --layout $(TILE_DIR)/final.v --def $(TILE_DIR)/final.def \
	  --settings flow/settings/tile.tcl --lef $(CELL_LEFS) $(ECO_WORDS) --reach 10 > $(ECO_LIMIT_CASE)/assign.log; \
	  test $$? -eq 1 || { tail -5 $(ECO_LIMIT_CASE)/assign.log; exit 1; }
	grep "^FAIL .* nets add more than 20.0 um, twice the spare reach" $(ECO_LIMIT_CASE)/assign.log

# The end check must refuse the released tile against the rehearsal's
# netlist, whose changed registers it lacks.
eco-check-test: PATCH = tests/cases/eco/tile_rehearsal.patch
eco-check-test: $(BUILD)/eco_tile/synth.v
	$(PYTHON) scripts/eco_patch.py check --layout $(TILE_DIR)/final.v --new $(BUILD)/eco_tile/synth.v $(ECO_WORDS) \
	  > $(BUILD)/eco_tile/check_test.log; test $$? -eq 1 || { cat $(BUILD)/eco_tile/check_test.log; exit 1; }
	@grep -c '^FAIL' $(BUILD)/eco_tile/check_test.log | xargs echo "eco check refuses the released tile at ends:"
