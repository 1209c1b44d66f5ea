# LAYOUT
# PNR_RUN, THREADS and BUILD come from tools/tools.mk, STAMP from the Makefile.
# Every stage runs from the project's root and leaves its database, a DEF and
# a log in the level's build folder.

TILE_DIR := $(BUILD)/banjul_tile
TOP_DIR := $(BUILD)/banjul_det
HANDOFF_DIR := $(BUILD)/handoff
# The layouts that sign-off, the project's checks and the hand-off judge.
# Release 2.0 is a new layout on new base layers, so these are the level
# folders above, which the flow makes from rtl/. A metal-only change
# (flow/eco.mk) sets them to its patched folders, and the top's placement
# and netlist to its base's: its cells are the base's and the spares, and
# its own resynthesis names its gates otherwise. Sessions on them get
# SIGNED_ENV.
SIGNED_TILE ?= $(TILE_DIR)
SIGNED_TOP ?= $(TOP_DIR)
SIGNED_ENV = TILE_LAYOUT=$(SIGNED_TILE) TOP_LAYOUT=$(SIGNED_TOP)
SIGNED_TOP_PLACED ?= $(SIGNED_TOP)/3_place.odb
SIGNED_TOP_SYNTH ?= $(SIGNED_TOP)/synth.v
STAMP_DIR := $(BUILD)/stamps
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT)/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef \
  $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram_256x64.lef
PICTURE_PYTHON ?= $(PYTHON_EXE)
# OpenROAD extracts as sign-off does (flow/extract_spef.tcl).
EXTRACT_RUN := openroad -no_init -exit
EXTRACT_VERSION = $(shell openroad -version 2>&1 | head -1)

# The settings take NETLIST and SDC, the ECO stage ECO_HOLD_MARGIN, and the
# level folders TILE_LAYOUT and TOP_LAYOUT from the environment for runs by
# hand. Stages run from make read the committed ones, which their stamps
# hold, and a metal-only change names its folders itself.
LAYOUT_ENV := env -u NETLIST -u SDC -u ECO_HOLD_MARGIN -u TILE_LAYOUT -u TOP_LAYOUT BUILD=$(BUILD) THREADS=$(THREADS)

TILE_COMMON := flow/read_kit.tcl flow/settings/tile.tcl $(PNR_HOOK_FILES)
TOP_COMMON := flow/read_kit.tcl flow/settings/top.tcl $(PNR_HOOK_FILES)
TOP_ROUTE := flow/settings/top_route.tcl
SDC_HELPER := /opt/signoff/sdc.tcl # sourced by every SDC
TILE_SDC := constraints/banjul_tile_func.sdc $(SDC_HELPER)
TOP_SDC := constraints/banjul_det_func.sdc $(SDC_HELPER)
TILE_VIEWS_SS := $(TILE_DIR)/banjul_tile.lef $(TILE_DIR)/banjul_tile_ss.lib
TILE_VIEWS := $(TILE_VIEWS_SS) $(TILE_DIR)/banjul_tile_ff.lib

.PHONY: floorplan-tile place-tile cts-tile route-tile detail-route-tile eco-tile final-tile abstract-tile \
  floorplan-top place-top cts-top route-top detail-route-top eco-top sram-hold-top final-top handoff lef-outline-test \
  check-floorplan-tile check-floorplan-top check-floorplan-cases power-sources picture-tile picture-top

# STAMPS
# A stage depends on its stamp alone, which holds the sha256 of every file the
# stage reads and the settings it runs with, and is rewritten only when one of
# them changes. The stamp waits for the stages before it (order-only), so a
# stage reruns when an upstream database changes, never on file dates.

# Kit files that the stages read, hashed once a call into a stamp of their own.
# Both levels use the LVT and SLVT cells (cell_flavours in the settings).
KIT_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_LVT_*_nldm_* \
  $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_*_nldm_*)) $(addprefix $(KIT)/lib/NLDM/,$(addsuffix .lib,$(SRAM_MACROS)))
KIT_FILES = $(CELL_LEFS) $(KIT_LIBS) $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl $(KIT)/rcx_patterns.rules \
  $(KIT)/KLayout/asap7.lyt $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(STAMP_DIR)/layout-kit: FORCE
	@test -n "$(filter %.lib.gz,$(KIT_LIBS))" || { echo "no ASAP7 Liberty under $(KIT)/lib/NLDM"; exit 1; }
	@$(STAMP) $@ $(KIT_FILES)

# Expanded once, on first use, because each expansion asks every tool for its version.
LAYOUT_TOOL = $(eval LAYOUT_TOOL := $(PNR_RUN) $(TOOL_VERSIONS))$(LAYOUT_TOOL)

# $(call stage-stamp,CORNER,INPUTS[,SETTINGS])
# Results repeat only at a fixed thread count, so THREADS is a setting.
stage-stamp = $(STAMP) $@ $(2) $(STAMP_DIR)/layout-kit --setting "router $(LAYOUT_TOOL)" \
  --setting "THREADS=$(THREADS)" --setting "CORNER=$(1)" $(PERIOD_SETTING) $(foreach setting,$(3),--setting "$(setting)")

# $(call run-stage,LEVEL_DIR,STAGE,SCRIPT,OUTPUTS[,CORNER[,VARIABLES]])
# A stage that fails, or ends without writing every output, leaves none of
# them, so that the next call runs it again.
define run-stage
	@mkdir -p $(1)/logs
	$(LAYOUT_ENV) CORNER=$(or $(5),SS) $(6) $(PNR_RUN) $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(1)/logs/$(2).log; rm -f $(4); exit 1; }
	@for output in $(4); do \
	  test $$output -nt $< || { echo "$(2): $$output was not written"; rm -f $(4); exit 1; }; \
	done
endef

# TILE
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
$(STAMP_DIR)/floorplan-tile: FORCE | $(TILE_DIR)/synth.v $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/synth.v $(TILE_SDC) $(TILE_COMMON) flow/tile_floorplan.tcl flow/tile_pdn.tcl \
	  flow/scan_swap.tcl flow/pins_from_table.tcl tests/cases/lef_pins_banjul_tile_1.1.txt)
$(TILE_DIR)/2_floorplan.odb $(TILE_DIR)/2_floorplan.def &: $(STAMP_DIR)/floorplan-tile
	$(call run-stage,$(TILE_DIR),2_floorplan,flow/tile_floorplan.tcl,$(TILE_DIR)/2_floorplan.odb $(TILE_DIR)/2_floorplan.def)

place-tile: $(TILE_DIR)/3_place.odb
$(STAMP_DIR)/place-tile: FORCE | $(TILE_DIR)/2_floorplan.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/2_floorplan.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_place.tcl \
	  flow/scan_stitch.tcl flow/spares.tcl flow/report_stage.tcl)
$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def &: $(STAMP_DIR)/place-tile
	$(call run-stage,$(TILE_DIR),3_place,flow/tile_place.tcl,$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def)

cts-tile: $(TILE_DIR)/4_cts.odb
$(STAMP_DIR)/cts-tile: FORCE | $(TILE_DIR)/3_place.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/3_place.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_cts.tcl flow/vt_by_slack.tcl flow/report_stage.tcl)
$(TILE_DIR)/4_cts.odb $(TILE_DIR)/4_cts.def &: $(STAMP_DIR)/cts-tile
	$(call run-stage,$(TILE_DIR),4_cts,flow/tile_cts.tcl,$(TILE_DIR)/4_cts.odb $(TILE_DIR)/4_cts.def)

route-tile: $(TILE_DIR)/5_1_grt.odb
$(STAMP_DIR)/route-tile: FORCE | $(TILE_DIR)/4_cts.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/4_cts.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_route.tcl flow/vt_by_slack.tcl flow/report_stage.tcl)
$(TILE_DIR)/5_1_grt.odb $(TILE_DIR)/5_1_grt.def &: $(STAMP_DIR)/route-tile
	$(call run-stage,$(TILE_DIR),5_1_grt,flow/tile_route.tcl,$(TILE_DIR)/5_1_grt.odb $(TILE_DIR)/5_1_grt.def)

detail-route-tile: $(TILE_DIR)/5_2_route.odb
$(STAMP_DIR)/detail-route-tile: FORCE | $(TILE_DIR)/5_1_grt.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/5_1_grt.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_detail_route.tcl \
	  flow/report_stage.tcl)
$(TILE_DIR)/5_2_route.odb $(TILE_DIR)/5_2_route.def &: $(STAMP_DIR)/detail-route-tile
	$(call run-stage,$(TILE_DIR),5_2_route,flow/tile_detail_route.tcl,$(TILE_DIR)/5_2_route.odb $(TILE_DIR)/5_2_route.def)

# The last timing and DRC repairs, made only where a check misses.
TILE_ECO := $(TILE_DIR)/5_3_eco.odb $(TILE_DIR)/5_3_eco.def $(TILE_DIR)/reports/5_3_eco.txt
eco-tile: $(TILE_DIR)/5_3_eco.odb
$(STAMP_DIR)/eco-tile: FORCE | $(TILE_DIR)/5_2_route.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/5_2_route.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_eco.tcl flow/eco_round.tcl flow/layout_figures.tcl \
	  flow/report_stage.tcl)
$(TILE_ECO) &: $(STAMP_DIR)/eco-tile
	$(call run-stage,$(TILE_DIR),5_3_eco,flow/tile_eco.tcl,$(TILE_ECO))

TILE_FINAL := $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.gds
final-tile: $(TILE_FINAL)
$(STAMP_DIR)/final-tile: FORCE | $(TILE_DIR)/5_3_eco.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TILE_DIR)/5_3_eco.odb $(TILE_COMMON) flow/tile_final.tcl)
$(TILE_FINAL) &: $(STAMP_DIR)/final-tile
	$(call run-stage,$(TILE_DIR),6_final,flow/tile_final.tcl,$(TILE_FINAL))

# One corner a session, so each view keeps its own clock-to-output.
abstract-tile: $(TILE_VIEWS) $(TILE_DIR)/banjul_tile_tt.lib
$(STAMP_DIR)/abstract-tile-%: FORCE | $(TILE_DIR)/5_3_eco.odb $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,$*,$(TILE_DIR)/5_3_eco.odb $(TILE_SDC) $(TILE_COMMON) flow/tile_abstract.tcl)

$(TILE_VIEWS_SS) &: $(STAMP_DIR)/abstract-tile-SS
	$(call run-stage,$(TILE_DIR),abstract_ss,flow/tile_abstract.tcl,$(TILE_VIEWS_SS),SS)

$(TILE_DIR)/banjul_tile_tt.lib: $(STAMP_DIR)/abstract-tile-TT
	$(call run-stage,$(TILE_DIR),abstract_tt,flow/tile_abstract.tcl,$@,TT)

$(TILE_DIR)/banjul_tile_ff.lib: $(STAMP_DIR)/abstract-tile-FF
	$(call run-stage,$(TILE_DIR),abstract_ff,flow/tile_abstract.tcl,$@,FF)

# TOP
floorplan-top: $(TOP_DIR)/2_floorplan.odb
$(STAMP_DIR)/floorplan-top: FORCE | $(TOP_DIR)/synth.v $(TILE_VIEWS_SS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/synth.v $(TILE_VIEWS_SS) $(TOP_SDC) $(TOP_COMMON) flow/top_floorplan.tcl \
	  flow/top_pdn.tcl flow/scan_swap.tcl flow/pins_from_table.tcl tests/cases/lef_pins_banjul_det_1.1.txt)
$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def &: $(STAMP_DIR)/floorplan-top
	$(call run-stage,$(TOP_DIR),2_floorplan,flow/top_floorplan.tcl,$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def)

place-top: $(TOP_DIR)/3_place.odb
$(STAMP_DIR)/place-top: FORCE | $(TOP_DIR)/2_floorplan.odb $(TILE_VIEWS_SS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/2_floorplan.odb $(TILE_VIEWS_SS) $(TOP_SDC) $(TOP_COMMON) flow/top_place.tcl \
	  flow/scan_stitch.tcl flow/spares.tcl flow/report_stage.tcl)
$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(STAMP_DIR)/place-top
	$(call run-stage,$(TOP_DIR),3_place,flow/top_place.tcl,$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def)

cts-top: $(TOP_DIR)/4_cts.odb
$(STAMP_DIR)/cts-top: FORCE | $(TOP_DIR)/3_place.odb $(TILE_VIEWS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/3_place.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_COMMON) flow/top_cts.tcl \
	  flow/vt_by_slack.tcl flow/report_stage.tcl)
$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def &: $(STAMP_DIR)/cts-top
	$(call run-stage,$(TOP_DIR),4_cts,flow/top_cts.tcl,$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def)

route-top: $(TOP_DIR)/5_1_grt.odb
$(STAMP_DIR)/route-top: FORCE | $(TOP_DIR)/4_cts.odb $(TILE_VIEWS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/4_cts.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_ROUTE) \
	  flow/top_route.tcl flow/vt_by_slack.tcl flow/report_stage.tcl)
$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.def &: $(STAMP_DIR)/route-top
	$(call run-stage,$(TOP_DIR),5_1_grt,flow/top_route.tcl,$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.def)

detail-route-top: $(TOP_DIR)/5_2_route.odb
$(STAMP_DIR)/detail-route-top: FORCE | $(TOP_DIR)/5_1_grt.odb $(TILE_VIEWS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/5_1_grt.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_ROUTE) \
	  flow/top_detail_route.tcl flow/report_stage.tcl)
$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.def &: $(STAMP_DIR)/detail-route-top
	$(call run-stage,$(TOP_DIR),5_2_route,flow/top_detail_route.tcl,$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.def)

TOP_ECO := $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/5_3_eco.def $(TOP_DIR)/reports/5_3_eco.txt
eco-top: $(TOP_DIR)/5_3_eco.odb
$(STAMP_DIR)/eco-top: FORCE | $(TOP_DIR)/5_2_route.odb $(TILE_VIEWS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/5_2_route.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_ROUTE) \
	  flow/top_eco.tcl flow/eco_round.tcl flow/layout_figures.tcl flow/report_stage.tcl)
$(TOP_ECO) &: $(STAMP_DIR)/eco-top
	$(call run-stage,$(TOP_DIR),5_3_eco,flow/top_eco.tcl,$(TOP_ECO))

# Hold at the SRAM inputs as sign-off extracts the layout: inputs under the
# aim get new hold buffers, in rounds, until each meets it. OpenROAD's
# extractor runs in a session of its own from the stage.
TOP_SRAM_HOLD := $(TOP_DIR)/5_4_sram_hold.odb $(TOP_DIR)/5_4_sram_hold.def $(TOP_DIR)/reports/5_4_sram_hold.txt
sram-hold-top: $(TOP_DIR)/5_4_sram_hold.odb
$(STAMP_DIR)/sram-hold-top: FORCE | $(TOP_DIR)/5_3_eco.odb $(TILE_VIEWS) $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/5_3_eco.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_ROUTE) \
	  flow/top_sram_hold.tcl flow/layout_figures.tcl flow/extract_spef.tcl flow/report_stage.tcl,extract $(EXTRACT_VERSION))
$(TOP_SRAM_HOLD) &: $(STAMP_DIR)/sram-hold-top
	$(call run-stage,$(TOP_DIR),5_4_sram_hold,flow/top_sram_hold.tcl,$(TOP_SRAM_HOLD),SS,\
	  EXTRACT_RUN="$(EXTRACT_RUN)" EXTRACT_LEFS="$(CELL_LEFS) $(TILE_DIR)/banjul_tile.lef")

# The tile's own GDS is merged into the top's.
TOP_FINAL := $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.gds
final-top: $(TOP_FINAL)
$(STAMP_DIR)/final-top: FORCE | $(TOP_DIR)/5_4_sram_hold.odb $(TILE_DIR)/final.gds $(TILE_DIR)/banjul_tile.lef \
  $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(TOP_DIR)/5_4_sram_hold.odb $(TILE_DIR)/final.gds $(TILE_DIR)/banjul_tile.lef $(TOP_COMMON) \
	  flow/top_final.tcl)
$(TOP_FINAL) &: $(STAMP_DIR)/final-top
	$(call run-stage,$(TOP_DIR),6_final,flow/top_final.tcl,$(TOP_FINAL))

# HAND-OFF
# Views of the top for the integration team, from the signed layout's final
# database.
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/banjul_det,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/stamps/handoff-view-%: FORCE | $(SIGNED_TOP)/final.odb $(SIGNED_TILE)/banjul_tile.lef $(SIGNED_TILE)/banjul_tile_ss.lib $(SIGNED_TILE)/banjul_tile_ff.lib $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,$*,$(SIGNED_TOP)/final.odb $(SIGNED_TILE)/banjul_tile.lef \
	  $(SIGNED_TILE)/banjul_tile_$(subst SS,ss,$(subst FF,ff,$*)).lib $(TOP_SDC) $(TOP_COMMON) flow/top_abstract.tcl)

# One corner a session, as for the tile. The LEF written here blocks the
# whole bounding box and is clipped to the L below.
$(SIGNED_TOP)/banjul_det_ss_own.lib $(SIGNED_TOP)/banjul_det_bloated.lef &: $(HANDOFF_DIR)/stamps/handoff-view-SS
	$(call run-stage,$(SIGNED_TOP),handoff_ss,flow/top_abstract.tcl,$(SIGNED_TOP)/banjul_det_ss_own.lib $(SIGNED_TOP)/banjul_det_bloated.lef,SS,$(SIGNED_ENV))

$(SIGNED_TOP)/banjul_det_ff_own.lib: $(HANDOFF_DIR)/stamps/handoff-view-FF
	$(call run-stage,$(SIGNED_TOP),handoff_ff,flow/top_abstract.tcl,$@,FF,$(SIGNED_ENV))

# The router times each tile by its view, so the minimum period of a model
# covers the top's own paths alone. Each model states the larger of that and
# the tile view's figure at the same corner.
$(HANDOFF_DIR)/stamps/handoff-period-%: FORCE | $(SIGNED_TOP)/banjul_det_%_own.lib $(SIGNED_TILE)/banjul_tile_%.lib
	@$(STAMP) $@ $(SIGNED_TOP)/banjul_det_$*_own.lib $(SIGNED_TILE)/banjul_tile_$*.lib flow/model_period.py
$(HANDOFF_DIR)/banjul_det_%.lib: $(HANDOFF_DIR)/stamps/handoff-period-%
	@mkdir -p $(@D)
	$(PYTHON) flow/model_period.py --model $(SIGNED_TOP)/banjul_det_$*_own.lib --tile $(SIGNED_TILE)/banjul_tile_$*.lib \
	  --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(HANDOFF_DIR)/stamps/handoff-lef: FORCE | $(SIGNED_TOP)/banjul_det_bloated.lef $(SIGNED_TOP)/final.def
	@$(STAMP) $@ $(SIGNED_TOP)/banjul_det_bloated.lef $(SIGNED_TOP)/final.def flow/lef_outline.py
$(HANDOFF_DIR)/banjul_det.lef: $(HANDOFF_DIR)/stamps/handoff-lef
	$(PYTHON) flow/lef_outline.py clip --lef $(SIGNED_TOP)/banjul_det_bloated.lef --def $(SIGNED_TOP)/final.def \
	  --macro banjul_det --out $@.new
	$(PYTHON) flow/lef_outline.py check --lef $@.new --def $(SIGNED_TOP)/final.def --macro banjul_det
	@mv $@.new $@

# The committed constraints source a file of the sign-off installation, so
# the hand-off carries them as a session resolved them.
$(HANDOFF_DIR)/stamps/handoff-func: FORCE | $(SIGNED_TOP)/final.odb $(SIGNED_TILE)/banjul_tile.lef $(SIGNED_TILE)/banjul_tile_ss.lib $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(SIGNED_TOP)/final.odb $(SIGNED_TILE)/banjul_tile.lef $(SIGNED_TILE)/banjul_tile_ss.lib $(TOP_SDC) $(TOP_COMMON) flow/handoff.tcl,MODE=func)
$(HANDOFF_DIR)/banjul_det_func.sdc $(HANDOFF_DIR)/banjul_det.spef &: $(HANDOFF_DIR)/stamps/handoff-func
	@mkdir -p $(HANDOFF_DIR)
	$(call run-stage,$(SIGNED_TOP),handoff_func,flow/handoff.tcl,$(HANDOFF_DIR)/banjul_det_func.sdc $(HANDOFF_DIR)/banjul_det.spef,SS,MODE=func $(SIGNED_ENV))

$(HANDOFF_DIR)/stamps/handoff-shift: FORCE | $(SIGNED_TOP)/final.odb $(SIGNED_TILE)/banjul_tile.lef $(SIGNED_TILE)/banjul_tile_ss.lib $(STAMP_DIR)/layout-kit
	@$(call stage-stamp,SS,$(SIGNED_TOP)/final.odb $(SIGNED_TILE)/banjul_tile.lef $(SIGNED_TILE)/banjul_tile_ss.lib constraints/banjul_det_shift.sdc $(SDC_HELPER) \
	  $(TOP_COMMON) flow/handoff.tcl,MODE=shift)
$(HANDOFF_DIR)/banjul_det_shift.sdc: $(HANDOFF_DIR)/stamps/handoff-shift
	@mkdir -p $(HANDOFF_DIR)
	$(call run-stage,$(SIGNED_TOP),handoff_shift,flow/handoff.tcl,$@,SS,MODE=shift $(SIGNED_ENV))

$(HANDOFF_DIR)/banjul_det.gds: $(SIGNED_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/banjul_det.v: $(SIGNED_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The outline check must refuse a LEF that blocks the notch or has a pin in
# it, and one that it cannot read, and pass the clipped copy.
lef-outline-test:
	@mkdir -p $(BUILD)/lef_outline_cases
	$(PYTHON) flow/lef_outline.py check --lef tests/cases/lef_outline_bloated.lef --def tests/cases/lef_outline_die.def \
	  --macro block; test $$? -eq 1
	$(PYTHON) flow/lef_outline.py check --lef tests/cases/lef_outline_pin_in_notch.lef --def tests/cases/lef_outline_die.def \
	  --macro block; test $$? -eq 1
	$(PYTHON) flow/lef_outline.py check --lef tests/cases/lef_outline_polygon.lef --def tests/cases/lef_outline_die.def \
	  --macro block; test $$? -eq 2
	$(PYTHON) flow/lef_outline.py clip --lef tests/cases/lef_outline_bloated.lef --def tests/cases/lef_outline_die.def \
	  --macro block --out $(BUILD)/lef_outline_cases/clipped.lef
	diff tests/cases/lef_outline_clipped.lef $(BUILD)/lef_outline_cases/clipped.lef
	$(PYTHON) flow/lef_outline.py check --lef $(BUILD)/lef_outline_cases/clipped.lef --def tests/cases/lef_outline_die.def \
	  --macro block

# CHECKS
FLOORPLAN_STAGE ?= place

check-floorplan-tile:
	python3 scripts/check_floorplan.py --level tile --stage $(FLOORPLAN_STAGE) \
	  --def $(TILE_DIR)/$(if $(filter floorplan,$(FLOORPLAN_STAGE)),2_floorplan,3_place).def \
	  --settings flow/settings/tile.tcl --lef $(CELL_LEFS)

check-floorplan-top:
	python3 scripts/check_floorplan.py --level top --stage $(FLOORPLAN_STAGE) \
	  --def $(TOP_DIR)/$(if $(filter floorplan,$(FLOORPLAN_STAGE)),2_floorplan,3_place).def \
	  --settings flow/settings/top.tcl --lef $(CELL_LEFS) $(TILE_DIR)/banjul_tile.lef

# Each case must fail: the check is held to see what it is meant to see.
# A top case must also print the line that its header names, because the
# cases hold no standard cells and the scan rules refuse every one of them.
FLOORPLAN_TOP_CASES := $(wildcard tests/cases/floorplan_top_*.def)
FLOORPLAN_TILE_CASES := $(filter-out $(FLOORPLAN_TOP_CASES),$(wildcard tests/cases/floorplan_*.def))
check-floorplan-cases:
	@mkdir -p $(BUILD)/floorplan_cases
	@test -n "$(FLOORPLAN_TILE_CASES)" && test -n "$(FLOORPLAN_TOP_CASES)" \
	  || { echo "FAIL tests/cases holds no tile or no top floorplan case"; exit 1; }
	@for case in $(FLOORPLAN_TILE_CASES); do \
	  log=$(BUILD)/floorplan_cases/$$(basename $$case .def).log; \
	  python3 scripts/check_floorplan.py --level tile --stage place --def $$case \
	    --settings flow/settings/tile.tcl --lef $(CELL_LEFS) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL $$case: the floorplan check ended with $$status, not with a refusal"; cat $$log; exit 1; \
	  fi; \
	  echo "PASS $$case is refused:"; grep '^FAIL' $$log || exit 1; \
	done
	@for case in $(FLOORPLAN_TOP_CASES); do \
	  log=$(BUILD)/floorplan_cases/$$(basename $$case .def).log; \
	  expected=$$(sed -n 's/^# Refused with: //p' $$case); \
	  test -n "$$expected" || { echo "FAIL $$case names no line to be refused with"; exit 1; }; \
	  python3 scripts/check_floorplan.py --level top --stage place --def $$case \
	    --settings flow/settings/top.tcl --lef $(CELL_LEFS) tests/cases/floorplan_top_tile.lef > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL $$case: the floorplan check ended with $$status, not with a refusal"; cat $$log; exit 1; \
	  fi; \
	  grep -qFx -- "$$expected" $$log || { echo "FAIL $$case is refused, but not with: $$expected"; cat $$log; exit 1; }; \
	  echo "PASS $$case is refused with: $$expected"; \
	done

# POWER SOURCES
# Feed points of the assumed bump array, written into the top's common
# sign-off file from the placed DEF, so that an ECO's sign-off feeds the
# same bumps.
power-sources: $(TOP_DIR)/3_place.def
	python3 scripts/power_sources.py --def $< --settings flow/settings/top.tcl --toml signoff/banjul_det.common.toml

# PICTURES
picture-tile:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(TILE_DIR)/3_place.def --lef $(CELL_LEFS) \
	  --png runs/banjul_tile_place.png --width 600

picture-top:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(SIGNED_TOP)/final.def --lef $(CELL_LEFS) \
	  $(SIGNED_TILE)/banjul_tile.lef --png runs/banjul_det_final.png --width 600
