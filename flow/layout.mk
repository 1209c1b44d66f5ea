# LAYOUT
# PNR_RUN, THREADS and BUILD come from tools/tools.mk. Every stage runs from the
# project's root and leaves its database, a DEF and a log in the level's
# build folder.

TILE_DIR := $(BUILD)/banjul_tile
TOP_DIR := $(BUILD)/banjul_det
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef \
  $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram_256x64.lef
LAYOUT_ENV := BUILD=$(BUILD) THREADS=$(THREADS)
PICTURE_PYTHON ?= $(PYTHON_EXE)

TILE_COMMON := flow/read_kit.tcl flow/settings/tile.tcl
TOP_COMMON := flow/read_kit.tcl flow/settings/top.tcl

# $(call run-stage,LEVEL_DIR,STAGE,SCRIPT[,VARIABLES])
define run-stage
	mkdir -p $(1)/logs
	$(LAYOUT_ENV) $(4) $(PNR_RUN) $(3) > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan-tile place-tile cts-tile route-tile detail-route-tile final-tile abstract-tile floorplan-top place-top cts-top \
  check-floorplan-tile check-floorplan-top check-floorplan-cases power-sources picture-tile picture-top

# TILE
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
place-tile: $(TILE_DIR)/3_place.odb
abstract-tile: $(TILE_DIR)/banjul_tile.lef $(TILE_DIR)/banjul_tile_ss.lib $(TILE_DIR)/banjul_tile_tt.lib \
  $(TILE_DIR)/banjul_tile_ff.lib

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/synth.v constraints/banjul_tile_func.sdc $(TILE_COMMON) \
  flow/tile_floorplan.tcl flow/tile_pdn.tcl flow/scan_swap.tcl
	$(call run-stage,$(TILE_DIR),2_floorplan,flow/tile_floorplan.tcl)

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/2_floorplan.odb $(TILE_COMMON) flow/tile_place.tcl flow/scan_stitch.tcl \
  flow/report_stage.tcl
	$(call run-stage,$(TILE_DIR),3_place,flow/tile_place.tcl)

cts-tile: $(TILE_DIR)/4_cts.odb
$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb $(TILE_COMMON) flow/tile_cts.tcl flow/report_stage.tcl
	$(call run-stage,$(TILE_DIR),4_cts,flow/tile_cts.tcl)

route-tile: $(TILE_DIR)/5_1_grt.odb
$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/4_cts.odb $(TILE_COMMON) flow/tile_route.tcl flow/report_stage.tcl
	$(call run-stage,$(TILE_DIR),5_1_grt,flow/tile_route.tcl)

detail-route-tile: $(TILE_DIR)/5_2_route.odb
$(TILE_DIR)/5_2_route.odb: $(TILE_DIR)/5_1_grt.odb $(TILE_COMMON) flow/tile_detail_route.tcl flow/report_stage.tcl
	$(call run-stage,$(TILE_DIR),5_2_route,flow/tile_detail_route.tcl)

final-tile: $(TILE_DIR)/final.gds
$(TILE_DIR)/final.def $(TILE_DIR)/final.gds &: $(TILE_DIR)/5_2_route.odb $(TILE_COMMON) flow/tile_final.tcl
	$(call run-stage,$(TILE_DIR),6_final,flow/tile_final.tcl)

# One corner a session, so each view keeps its own clock-to-output.
$(TILE_DIR)/banjul_tile.lef $(TILE_DIR)/banjul_tile_ss.lib &: $(TILE_DIR)/5_2_route.odb flow/tile_abstract.tcl
	$(call run-stage,$(TILE_DIR),abstract_ss,flow/tile_abstract.tcl)

$(TILE_DIR)/banjul_tile_tt.lib: $(TILE_DIR)/5_2_route.odb flow/tile_abstract.tcl
	$(call run-stage,$(TILE_DIR),abstract_tt,flow/tile_abstract.tcl,CORNER=TT)

$(TILE_DIR)/banjul_tile_ff.lib: $(TILE_DIR)/5_2_route.odb flow/tile_abstract.tcl
	$(call run-stage,$(TILE_DIR),abstract_ff,flow/tile_abstract.tcl,CORNER=FF)

# TOP
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v constraints/banjul_det_func.sdc $(TILE_DIR)/banjul_tile.lef \
  $(TILE_DIR)/banjul_tile_ss.lib $(TOP_COMMON) flow/top_floorplan.tcl flow/top_pdn.tcl flow/scan_swap.tcl
	$(call run-stage,$(TOP_DIR),2_floorplan,flow/top_floorplan.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) flow/top_place.tcl flow/scan_stitch.tcl \
  flow/report_stage.tcl
	$(call run-stage,$(TOP_DIR),3_place,flow/top_place.tcl)

cts-top: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TILE_DIR)/banjul_tile_ff.lib $(TOP_COMMON) flow/top_cts.tcl \
  flow/report_stage.tcl
	$(call run-stage,$(TOP_DIR),4_cts,flow/top_cts.tcl)

.PHONY: route-top detail-route-top
TOP_ROUTE := flow/settings/top_route.tcl

route-top: $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TILE_DIR)/banjul_tile_ff.lib $(TOP_COMMON) $(TOP_ROUTE) \
  flow/top_route.tcl flow/report_stage.tcl
	$(call run-stage,$(TOP_DIR),5_1_grt,flow/top_route.tcl)

detail-route-top: $(TOP_DIR)/5_2_route.odb
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_COMMON) $(TOP_ROUTE) flow/top_detail_route.tcl \
  flow/report_stage.tcl
	$(call run-stage,$(TOP_DIR),5_2_route,flow/top_detail_route.tcl)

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
check-floorplan-cases:
	@mkdir -p $(BUILD)/floorplan_cases
	@for case in tests/cases/floorplan_*.def; do \
	  log=$(BUILD)/floorplan_cases/$$(basename $$case .def).log; \
	  python3 scripts/check_floorplan.py --level tile --stage place --def $$case \
	    --settings flow/settings/tile.tcl --lef $(CELL_LEFS) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL $$case: the floorplan check ended with $$status, not with a refusal"; cat $$log; exit 1; \
	  fi; \
	  echo "PASS $$case is refused:"; grep '^FAIL' $$log || exit 1; \
	done

# POWER SOURCES
# Feed points of the assumed bump array, written into the top's sign-off
# configuration from the placed DEF.
power-sources: $(TOP_DIR)/3_place.def
	python3 scripts/power_sources.py --def $< --settings flow/settings/top.tcl --toml signoff/banjul_det.toml

# PICTURES
picture-tile:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(TILE_DIR)/3_place.def --lef $(CELL_LEFS) \
	  --png runs/banjul_tile_place.png --width 600

picture-top:
	$(PICTURE_PYTHON) scripts/layout_picture.py --def $(TOP_DIR)/3_place.def --lef $(CELL_LEFS) \
	  $(TILE_DIR)/banjul_tile.lef --png runs/banjul_det_place.png --width 600
