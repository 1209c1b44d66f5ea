include tools/tools.mk
include flow/layout.mk
include flow/base.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/clock_tree.mk
include scripts/loop_note.mk
include scripts/handoff_check.mk
include scripts/cell_classes.mk
include scripts/net_groups.mk
include scripts/spare_check.mk
include scripts/hold_spares.mk
include scripts/path_classes.mk
include scripts/ir_split.mk
include scripts/sram_hold_check.mk

.DEFAULT_GOAL := all

PYTHON ?= python3
STAMP := $(PYTHON) scripts/content_stamp.py

# The period in ps that synthesis and the layout close at, the 1300 MHz
# grade's. The functional constraints read it; sign-off sets each grade's
# own in its modes.
CLOCK_PERIOD_PS ?= 769
export CLOCK_PERIOD_PS
PERIOD_SETTING = --setting "CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)"

TILE_RTL := $(shell $(PYTHON) scripts/rtl_files.py banjul_tile)
TOP_RTL := $(shell $(PYTHON) scripts/rtl_files.py banjul_det)
TOP_OWN_RTL := $(shell $(PYTHON) scripts/rtl_files.py banjul_det --stop banjul_tile)
MACRO_MODELS := $(wildcard rtl/macros/*.v)
CELL_MODELS := $(wildcard tb/cells/*.v)
SRAM_MACROS := fakeram7_64x256 fakeram7_128x64 fakeram_256x64

# Empty keeps the RTL's default.
NUM_TILES ?=
TOP_PARAMETERS := $(if $(NUM_TILES),param=NUM_TILES=$(NUM_TILES))

.PHONY: all ci cases lint bench synth-tile synth-top tile-count vt-share vt-share-test \
	early early-tile early-top equiv-tile equiv-tile-mutant clean-stamps FORCE
FORCE:

# Stamps made by pattern rules stay between runs.
.SECONDARY:

all: lint synth-tile synth-top early equiv-tile

# CONTINUOUS INTEGRATION
# Every step runs whatever the others give; the last line counts them. The
# metal-only stage's cases (base-check-test, supply-check-test,
# eco-check-test, eco-limit-test, eco-moved-test) belong to a change on
# release 2.0's base layers, which this layout does not use, so CI leaves
# them out.
CI_STEPS ?= vt-share-test gate-test lef-outline-test flat-timing-test clock-tree-test cell-classes-test net-groups-test \
  loop-note-test ir-split-test handoff-period-test lef-pins-test grade-layouts-test path-classes-test check-floorplan-cases \
  spare-check-cases hold-spares-test sram-hold-check-test \
  lint unit-benches bench synth-tile synth-top eco-tile final-tile abstract-tile place-top \
  cts-top route-top detail-route-top eco-top sram-hold-top \
  final-top early gate check-floorplan-tile check-floorplan-top equiv-tile-final equiv-tile-mutant equiv-top-final \
  equiv-top-mutant
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "missed:$$missed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Release 2.0 is a new layout of both levels, made by the flow from rtl/ at
# 769 ps and signed off at both grades: the tile is judged by a whole run of
# the sign-off command at 1200 and at 1300 MHz, then the top around it at
# each grade, then come the project's own checks and the hand-off. Flat
# timing and the loop note run at the period that the layout closes at, and
# flat timing again at the 1200 MHz grade's. Every step runs whatever the
# others left, logs under $(BUILD)/signoff_steps and gets one line. A dry run
# (make -n signoff) prints the steps' commands instead.
SIGNOFF_STEPS ?= tile-layout signoff-tile signoff-tile-1300 top-layout signoff-top signoff-top-1300 sram-hold-check checks \
  flat-timing flat-timing-833 clock-tree cell-classes net-groups spare-check loop-note handoff handoff-check
SIGNOFF_LOGS := $(BUILD)/signoff_steps
DRY_RUN = $(findstring n,$(filter-out --%,$(firstword -$(MAKEFLAGS))))

.PHONY: signoff tile-layout top-layout metal-tile metal-top signoff-tile signoff-tile-1300 signoff-top signoff-top-1300 \
  signoff-tile-eco signoff-top-eco flat-timing-833
tile-layout: final-tile abstract-tile
top-layout: final-top
metal-tile: eco-metal-tile eco-views-tile
metal-top: eco-metal-top

# Flat timing at the 1200 MHz grade, on that grade's runs.
flat-timing-833:
	$(MAKE) --no-print-directory flat-timing CLOCK_PERIOD_PS=833 FLAT_DIR=$(BUILD)/flat_timing_833 \
	  FLAT_TOP_RUN=$(BUILD)/signoff/banjul_det FLAT_TILE_RUN=$(BUILD)/signoff/banjul_tile

# METAL-ONLY STEPS
# A metal-only change of a released base (flow/base.mk, flow/eco.mk) runs
# base, base-check, metal-tile, signoff-tile-eco, metal-top, signoff-top-eco,
# spare-check-metal, supply-check and mask-layers, with SIGNED_TILE and
# SIGNED_TOP set for its checks and hand-off (flow/layout.mk). The spares of
# both patched levels are held against their base, the top's hold buffers
# counted with its patch, and the mask report covers both levels.
.PHONY: spare-check-metal mask-layers
spare-check-metal:
	$(MAKE) --no-print-directory spare-check-eco LEVEL=tile
	$(PYTHON) -c 'import json, sys; print("\n".join(sorted(name for path in sys.argv[1:] for name in json.load(open(path))["used"])))' \
	  $(ECO_TOP_DIR)/spares.json $(ECO_TOP_DIR)/hold_connections.json > $(ECO_TOP_DIR)/used.txt
	$(MAKE) --no-print-directory spare-check-eco LEVEL=top USED=$(ECO_TOP_DIR)/used.txt
mask-layers:
	$(MAKE) --no-print-directory gds-layers LEVEL=tile
	$(MAKE) --no-print-directory gds-layers LEVEL=top

# SUPPLY WIRING
# The frozen comparison holds only the layers that a change may not use, and
# the supply stripes and rails run on M1 to M7 too, so the special nets of
# both patched levels are held to the base's, shape for shape.
.PHONY: supply-check supply-check-test
supply-check:
	@mkdir -p $(BUILD)/supply_check
	$(PYTHON) scripts/supply_check.py --base $(BASE_TILE_DIR)/final.def --def $(ECO_TILE_DIR)/final.def \
	  > $(BUILD)/supply_check/tile.txt; tile=$$?; tail -1 $(BUILD)/supply_check/tile.txt; \
	  $(PYTHON) scripts/supply_check.py --base $(BASE_TOP_DIR)/final.def --def $(ECO_TOP_DIR)/final.def \
	  > $(BUILD)/supply_check/top.txt; top=$$?; tail -1 $(BUILD)/supply_check/top.txt; \
	  test $$tile -eq 0 && test $$top -eq 0

# The check must pass a copy with other signal wiring, refuse one stripe
# removed and fail on a section that it cannot read.
supply-check-test:
	$(PYTHON) scripts/supply_check.py --base tests/cases/supply_base.def --def tests/cases/supply_good.def
	$(PYTHON) scripts/supply_check.py --base tests/cases/supply_base.def --def tests/cases/supply_cut.def; test $$? -eq 1
	$(PYTHON) scripts/supply_check.py --base tests/cases/supply_base.def --def tests/cases/supply_garbled.def; test $$? -eq 2

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(if $(DRY_RUN),,> $(SIGNOFF_LOGS)/$$step.log 2>&1); then \
	    result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -1); \
	  printf '%s %-18s %6d s  %s\n' $$result $$step $$(($$(date +%s) - start)) "$$verdict"; \
	done; \
	if [ -n "$$missed" ]; then echo "missed:$$missed"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The configurations name build/. Each run writes into build/signoff under
# its configuration's name, where the top's levels check finds the tile's
# run of its grade. The lock keeps whole runs on this machine one at a time.
# SIGNOFF_FLAGS=--release runs them with the release bars.
SIGNOFF_LOCK := $(BUILD)/signoff.lock
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG_signoff-tile := banjul_tile
SIGNOFF_CONFIG_signoff-tile-1300 := banjul_tile_1300
SIGNOFF_CONFIG_signoff-top := banjul_det
SIGNOFF_CONFIG_signoff-top-1300 := banjul_det_1300
SIGNOFF_CONFIG_signoff-tile-eco := banjul_tile_eco
SIGNOFF_CONFIG_signoff-top-eco := banjul_det_eco
signoff-tile signoff-tile-1300 signoff-top signoff-top-1300 signoff-tile-eco signoff-top-eco:
	@test "$(realpath $(BUILD))" = "$(realpath build)" || { echo "sign-off reads build/, not $(BUILD)"; exit 1; }
	flock $(SIGNOFF_LOCK) signoff run signoff/$(SIGNOFF_CONFIG_$@).toml $(SIGNOFF_FLAGS)

# GRADES
# Both grades judge one layout, so each level's two configurations must name
# the same layout files. The check must pass the committed pairs, refuse a
# grade that names another DEF, directly or through an include, or another
# tile view, and fail on a configuration that it cannot read.
GRADE_LAYOUTS := $(PYTHON) scripts/grade_layouts.py
GRADE_CASES := $(BUILD)/grade_layouts_cases
.PHONY: grade-layouts-test
grade-layouts-test:
	@mkdir -p $(GRADE_CASES)
	$(GRADE_LAYOUTS) signoff/banjul_tile.toml signoff/banjul_tile_1300.toml
	$(GRADE_LAYOUTS) signoff/banjul_det.toml signoff/banjul_det_1300.toml
	$(GRADE_LAYOUTS) signoff/banjul_tile.toml tests/cases/grade_layouts_tile_def.toml > $(GRADE_CASES)/tile_def.txt; \
	  test $$? -eq 1
	grep '^miss: grade-layouts files.def is build/banjul_tile/final.def in .* build/banjul_tile/5_3_eco.def in' \
	  $(GRADE_CASES)/tile_def.txt
	$(GRADE_LAYOUTS) signoff/banjul_det.toml tests/cases/grade_layouts_top_def.toml > $(GRADE_CASES)/top_def.txt; \
	  test $$? -eq 1
	grep '^miss: grade-layouts files.def is .* build/eco_top/final.def in' $(GRADE_CASES)/top_def.txt
	$(GRADE_LAYOUTS) signoff/banjul_det.toml tests/cases/grade_layouts_top_tile.toml > $(GRADE_CASES)/top_tile.txt; \
	  test $$? -eq 1
	grep '^miss: grade-layouts macro banjul_tile lib is .* fast build/eco_tile/banjul_tile_ff.lib' $(GRADE_CASES)/top_tile.txt
	$(GRADE_LAYOUTS) signoff/banjul_tile.toml tests/cases/grade_layouts_garbled.toml > $(GRADE_CASES)/garbled.txt; \
	  test $$? -eq 2
	grep '^ERROR tests/cases/grade_layouts_garbled.toml: ' $(GRADE_CASES)/garbled.txt
	@echo "grade-layouts-test: every case judged as it must be"

# RECORD
# runs/signoff.csv, which the record check compares, is written from the
# reports of the four whole sign-off runs, both levels at both grades, by
# hand once a layout is accepted, never by make signoff.
SIGNOFF_RECORDED := banjul_tile banjul_tile_1300 banjul_det banjul_det_1300
signoff-record:
	python3 scripts/signoff_record.py $(foreach run,$(SIGNOFF_RECORDED),$(BUILD)/signoff/$(run)/report.json) \
	  --out runs/signoff.csv

# STAMPS
# Each stage depends on a stamp that holds the sha256 of its inputs and is
# rewritten only when one of them changes, so dates alone redo nothing.
$(BUILD)/stamps/cases: FORCE
	@$(STAMP) $@ $(wildcard model/*.py)

$(BUILD)/stamps/lint: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(MACRO_MODELS) $(CELL_MODELS) scripts/lint.vlt

$(BUILD)/stamps/bench: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv tb/*.v) \
		$(shell find tests/cases -maxdepth 1 -type f | sort) \
		$(wildcard design.json designs/*.json) $(wildcard signoff/*.toml)

$(BUILD)/stamps/synth-tile: FORCE
	@$(STAMP) $@ $(TILE_RTL) constraints/banjul_tile_func.sdc tools/tools.mk $(SYNTH_SCRIPT) \
		--setting "$(TOOL_VERSIONS)" $(PERIOD_SETTING) --setting "$(TILE_SYNTH_OPTIONS)"

$(BUILD)/stamps/synth-top: FORCE
	@$(STAMP) $@ $(TOP_OWN_RTL) constraints/banjul_det_func.sdc tools/tools.mk $(SYNTH_SCRIPT) \
		--setting "$(TOOL_VERSIONS)" --setting "$(TOP_PARAMETERS)" $(PERIOD_SETTING)

$(BUILD)/stamps/early-tile: FORCE
	@$(STAMP) $@ $(TILE_DIR)/3_place.def constraints/banjul_tile_func.sdc constraints/banjul_tile_shift.sdc \
		$(wildcard signoff/banjul_tile*.toml designs/banjul_tile.json) $(PERIOD_SETTING)

$(BUILD)/stamps/early-top: FORCE
	@$(STAMP) $@ $(TOP_DIR)/3_place.def constraints/banjul_det_func.sdc constraints/banjul_det_shift.sdc \
		$(wildcard signoff/banjul_det*.toml design.json) $(PERIOD_SETTING)

$(BUILD)/stamps/equiv-tile: FORCE
	@$(STAMP) $@ $(BUILD)/banjul_tile/synth.v $(BUILD)/banjul_tile/stages/hints.lec $(TILE_RTL) \
		tools/tools.mk $(EQUIV_SCRIPT) --setting "$(TOOL_VERSIONS)"

# MODEL CASES
cases: $(BUILD)/cases/done
$(BUILD)/cases/done: $(BUILD)/stamps/cases
	$(PYTHON) model/cases.py
	@mkdir -p $(@D) && touch $@

# UNIT BENCHES
# The datapath units (the BMU lane, both ACS arrays, the combiner) against
# the Python model's vectors; a bench that no longer builds fails.
.PHONY: unit-benches
unit-benches:
	sh tb/unit/run_datapath.sh $(abspath $(BUILD))/tile_datapath/unit

# LINT
# Both levels, the kit cells and SRAM models included, with every warning on.
lint: $(BUILD)/lint/done
$(BUILD)/lint/done: $(BUILD)/stamps/lint
	@mkdir -p $(@D)
	verilator --lint-only -Wall scripts/lint.vlt --top-module banjul_tile $(TILE_RTL) $(CELL_MODELS)
	verilator --lint-only -Wall scripts/lint.vlt --top-module banjul_det $(TOP_RTL) $(MACRO_MODELS) $(CELL_MODELS)
	@touch $@

# BENCHES
bench: $(BUILD)/signoff_bench/done
$(BUILD)/signoff_bench/done: $(BUILD)/stamps/bench
	@mkdir -p $(@D)
	signoff run signoff/banjul_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_tile_bench
	signoff run signoff/banjul_det.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_det_bench
	@touch $@

# SYNTHESIS
# The tile is built without the layout margin and with SLVT priced at 15%
# over LVT, so that its scanned netlist starts at 62% of the frozen outline
# (5,473 um2 at 769 ps, 62.1%), and layout repair takes up the rest by slack
# (plan, Speed grade 1300).
TILE_SYNTH_OPTIONS := derate=0.0 slvt_price=0.15
synth-tile: $(BUILD)/banjul_tile/vt_share.txt
$(BUILD)/banjul_tile/synth.v: $(BUILD)/stamps/synth-tile
	@test -n "$(TILE_RTL)" || { echo "no RTL for banjul_tile"; exit 1; }
	@mkdir -p $(@D)
	$(call synth_run,banjul_tile,$(@D),constraints/banjul_tile_func.sdc,,,$(TILE_SYNTH_OPTIONS) $(TILE_RTL)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# The tile is a hardened block at the top, read for its ports alone.
synth-top: $(BUILD)/banjul_det/vt_share.txt
$(BUILD)/banjul_det/synth.v: $(BUILD)/stamps/synth-top
	@test -n "$(TOP_OWN_RTL)" || { echo "no RTL for banjul_det"; exit 1; }
	@mkdir -p $(@D)
	$(call synth_run,banjul_det,$(@D),constraints/banjul_det_func.sdc,banjul_tile,$(SRAM_MACROS),$(TOP_PARAMETERS) $(TOP_OWN_RTL)) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# TILE COUNT
# The top at each allowed tile count, against the tile's own synthesis.
TILE_COUNTS := 5 6 7 8
tile-count: $(BUILD)/tile_count.txt
$(BUILD)/stamps/tile-count: FORCE | $(BUILD)/banjul_tile/synth.v
	@$(STAMP) $@ $(BUILD)/banjul_tile/synth.v $(TOP_OWN_RTL) constraints/banjul_det_func.sdc tools/tools.mk $(SYNTH_SCRIPT) scripts/tile_count.py \
		--setting "$(TOOL_VERSIONS)" $(PERIOD_SETTING)
$(BUILD)/tile_count.txt: $(BUILD)/stamps/tile-count
	@for tiles in $(TILE_COUNTS); do \
	  mkdir -p $(BUILD)/tile_count/n$$tiles; \
	  echo "synthesis of the top with $$tiles tiles"; \
	  $(call synth_run,banjul_det,$(BUILD)/tile_count/n$$tiles,constraints/banjul_det_func.sdc,banjul_tile,$(SRAM_MACROS),param=NUM_TILES=$$tiles $(TOP_OWN_RTL)) \
	    > $(BUILD)/tile_count/n$$tiles/synth.log 2>&1 || { tail -20 $(BUILD)/tile_count/n$$tiles/synth.log; exit 1; }; \
	done
	$(PYTHON) scripts/tile_count.py --tile $(BUILD)/banjul_tile/synth.v \
		$(foreach tiles,$(TILE_COUNTS),--top $(tiles)=$(BUILD)/tile_count/n$(tiles)/synth.v) > $@.new || { cat $@.new; exit 1; }
	@cat $@.new && mv $@.new $@

# VT SHARE
# At most 28% SLVT cells at each level; the file is written only on a pass.
vt-share: $(BUILD)/banjul_tile/vt_share.txt $(BUILD)/banjul_det/vt_share.txt
$(BUILD)/stamps/vt-share-%: FORCE | $(BUILD)/%/synth.v
	@$(STAMP) $@ $(BUILD)/$*/synth.v scripts/vt_share.py
$(BUILD)/%/vt_share.txt: $(BUILD)/stamps/vt-share-%
	$(PYTHON) scripts/vt_share.py $(BUILD)/$*/synth.v > $@.new || { cat $@.new; exit 1; }
	@tail -1 $@.new
	@mv $@.new $@

# The check must pass a mixed netlist and refuse an SLVT-only and a garbled one.
vt-share-test:
	$(PYTHON) scripts/vt_share.py tests/cases/vt_share_mixed.v
	$(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_only.v; test $$? -eq 1
	$(PYTHON) scripts/vt_share.py tests/cases/vt_share_garbled.v; test $$? -eq 2

# EARLY SIGN-OFF
early: early-tile early-top
early-tile: $(BUILD)/flow/early_tile/done
$(BUILD)/flow/early_tile/done: $(BUILD)/stamps/early-tile
	@mkdir -p $(@D)
	signoff run signoff/banjul_tile_1300.toml --early $(TILE_DIR)/3_place.def --out $(@D) > $(@D).log 2>&1 \
		|| { tail -30 $(@D).log; exit 1; }
	@tail -1 $(@D).log
	@touch $@

early-top: $(BUILD)/flow/early_top/done
$(BUILD)/flow/early_top/done: $(BUILD)/stamps/early-top
	@mkdir -p $(@D)
	signoff run signoff/banjul_det_1300.toml --early $(TOP_DIR)/3_place.def --out $(@D) > $(@D).log 2>&1 \
		|| { tail -30 $(@D).log; exit 1; }
	@tail -1 $(@D).log
	@touch $@

$(BUILD)/stamps/early-tile: | $(TILE_DIR)/3_place.def
$(BUILD)/stamps/early-top: | $(TOP_DIR)/3_place.def

# EQUIVALENCE
# Before scan is stitched the synthesized tile is proved in full; EQUIV_STITCHED=1
# holds scan_en at 0 and takes the scan outputs off both sides.
EQUIV_STITCHED ?= 0
EQUIV_BUDGET_S ?= 3600
equiv-tile: $(BUILD)/equiv_tile/done
$(BUILD)/equiv_tile/done: $(BUILD)/stamps/equiv-tile
	@mkdir -p $(@D) && rm -f $@
	$(call equiv_run,banjul_tile,$(BUILD)/banjul_tile/synth.v,$(BUILD)/banjul_tile/stages,$(@D),$(EQUIV_STITCHED),$(EQUIV_BUDGET_S),$(TILE_RTL)) \
		> $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -2 $(@D).log
	@touch $@

$(BUILD)/stamps/equiv-tile: | $(BUILD)/banjul_tile/synth.v

# The routed tile, scan stitched: scan_en held at 0, scan outputs off both sides.
equiv-tile-final: $(BUILD)/equiv_tile_final/done
$(BUILD)/stamps/equiv-tile-final: FORCE | $(BUILD)/banjul_tile/final.v
	@$(STAMP) $@ $(BUILD)/banjul_tile/final.v $(TILE_RTL) $(EQUIV_SCRIPT) --setting "$(TOOL_VERSIONS)"
$(BUILD)/equiv_tile_final/done: $(BUILD)/stamps/equiv-tile-final
	@mkdir -p $(@D) && rm -f $@
	$(call equiv_run,banjul_tile,$(BUILD)/banjul_tile/final.v,$(BUILD)/banjul_tile/stages,$(@D),1,$(EQUIV_BUDGET_S),$(TILE_RTL)) \
		> $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -2 $(@D).log
	@touch $@

# The same job on a copy whose out_llr_valid is inverted must fail.
equiv-tile-mutant: $(BUILD)/banjul_tile/synth.v
	@mkdir -p $(BUILD)/equiv_tile_mutant/netlist
	$(PYTHON) scripts/mutate_netlist.py out_llr_valid $< $(BUILD)/equiv_tile_mutant/netlist/synth.v
	$(call equiv_run,banjul_tile,$(BUILD)/equiv_tile_mutant/netlist/synth.v,$(BUILD)/banjul_tile/stages,$(BUILD)/equiv_tile_mutant/work,0,$(EQUIV_BUDGET_S),$(TILE_RTL)) \
		> $(BUILD)/equiv_tile_mutant.log 2>&1; test $$? -eq 1
	@tail -2 $(BUILD)/equiv_tile_mutant.log

# The top's last netlist against its own RTL, with the tiles and the SRAM
# macros compared at their pins. scan_en is held at 0, and the top's own
# chains end on the last eight scan_out bits, which the RTL ties low, so only
# those bits are tied in the copy and the tiles' chains are still compared.
.PHONY: equiv-top-final equiv-top-mutant
EQUIV_TOP_NETLIST ?= $(TOP_DIR)/final.v
EQUIV_TOP_BUDGET_S ?= 600
EQUIV_TOP_TILES := $(or $(NUM_TILES),8)
EQUIV_TOP_CHAINS := $(shell echo $$((8 * $(EQUIV_TOP_TILES)))):$(shell echo $$((8 * $(EQUIV_TOP_TILES) + 7)))
EQUIV_TOP_ARGUMENTS := blackbox=banjul_tile $(addprefix macro=,$(SRAM_MACROS)) $(TOP_PARAMETERS) $(TOP_OWN_RTL)

equiv-top-final: $(BUILD)/equiv_top_final/done
$(BUILD)/stamps/equiv-top-final: FORCE | $(EQUIV_TOP_NETLIST)
	@$(STAMP) $@ $(EQUIV_TOP_NETLIST) $(TOP_DIR)/stages/hints.lec $(TOP_OWN_RTL) tools/tools.mk $(EQUIV_SCRIPT) \
		--setting "$(TOOL_VERSIONS)" --setting "$(EQUIV_TOP_CHAINS) $(TOP_PARAMETERS)"
$(BUILD)/equiv_top_final/done: $(BUILD)/stamps/equiv-top-final
	@mkdir -p $(@D) && rm -f $@
	$(call equiv_run,banjul_det,$(EQUIV_TOP_NETLIST),$(TOP_DIR)/stages,$(@D),$(EQUIV_TOP_CHAINS),$(EQUIV_TOP_BUDGET_S),$(EQUIV_TOP_ARGUMENTS)) \
		> $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -2 $(@D).log
	@touch $@

# The same job must fail on a copy with out_valid inverted, and on one with an
# inverter in front of a hub register, whose name synthesis keeps.
equiv-top-mutant: $(EQUIV_TOP_NETLIST)
	@mkdir -p $(BUILD)/equiv_top_mutant/netlist
	$(PYTHON) scripts/mutate_netlist.py out_valid $< $(BUILD)/equiv_top_mutant/netlist/port.v
	$(call equiv_run,banjul_det,$(BUILD)/equiv_top_mutant/netlist/port.v,$(TOP_DIR)/stages,$(BUILD)/equiv_top_mutant/port,$(EQUIV_TOP_CHAINS),$(EQUIV_TOP_BUDGET_S),$(EQUIV_TOP_ARGUMENTS)) \
		> $(BUILD)/equiv_top_mutant_port.log 2>&1; test $$? -eq 1
	@tail -2 $(BUILD)/equiv_top_mutant_port.log
	$(PYTHON) scripts/mutate_netlist.py 'u_hub.u_input_buffer.head[0]/D' $< $(BUILD)/equiv_top_mutant/netlist/register.v
	$(call equiv_run,banjul_det,$(BUILD)/equiv_top_mutant/netlist/register.v,$(TOP_DIR)/stages,$(BUILD)/equiv_top_mutant/register,$(EQUIV_TOP_CHAINS),$(EQUIV_TOP_BUDGET_S),$(EQUIV_TOP_ARGUMENTS)) \
		> $(BUILD)/equiv_top_mutant_register.log 2>&1; test $$? -eq 1
	@tail -2 $(BUILD)/equiv_top_mutant_register.log

# An inverter in front of the top bit of the sector counter shows at the
# ports only thousands of steps later. Without the reset named the checker
# gave up on it with exit 2 after about 500 s; with it, the mutant must be
# refused outright. It runs on the signed top, outside CI (about 8 minutes).
.PHONY: equiv-top-mutant-counter
EQUIV_COUNTER_NETLIST ?= $(SIGNED_TOP)/final.v
equiv-top-mutant-counter: $(EQUIV_COUNTER_NETLIST)
	@mkdir -p $(BUILD)/equiv_top_mutant/netlist
	$(PYTHON) scripts/mutate_netlist.py 'u_hub.sector_left[15]/D' $< $(BUILD)/equiv_top_mutant/netlist/counter.v
	$(call equiv_run,banjul_det,$(BUILD)/equiv_top_mutant/netlist/counter.v,$(dir $(EQUIV_COUNTER_NETLIST))stages,$(BUILD)/equiv_top_mutant/counter,$(EQUIV_TOP_CHAINS),$(EQUIV_TOP_BUDGET_S),$(EQUIV_TOP_ARGUMENTS)) \
		> $(BUILD)/equiv_top_mutant_counter.log 2>&1; test $$? -eq 1
	@tail -2 $(BUILD)/equiv_top_mutant_counter.log

# FLOW GATE
# CI's rules on each level's last layout stage, misses listed in signoff/pending aside.
gate: gate-tile gate-top
gate-tile: $(TILE_DIR)/5_2_route.odb
	@mkdir -p $(BUILD)/gate
	GATE_DATABASE=$< GATE_ROUTED=1 GATE_LEFS="$(CELL_LEFS)" $(PNR_RUN) scripts/flow_gate.tcl > $(BUILD)/gate/tile.log 2>&1 \
		|| { tail -20 $(BUILD)/gate/tile.log; exit 1; }
	$(PYTHON) scripts/flow_gate.py --level tile --gate-log $(BUILD)/gate/tile.log \
		--setup $(TILE_DIR)/reports/5_2_route_setup.rpt --hold $(TILE_DIR)/reports/5_2_route_hold.rpt \
		--drc $(TILE_DIR)/reports/5_2_route_drc.rpt

gate-top: $(TOP_DIR)/5_2_route.odb
	@mkdir -p $(BUILD)/gate
	GATE_DATABASE=$< GATE_ROUTED=1 GATE_LEFS="$(CELL_LEFS) $(TILE_DIR)/banjul_tile.lef" $(PNR_RUN) scripts/flow_gate.tcl \
		> $(BUILD)/gate/top.log 2>&1 || { tail -20 $(BUILD)/gate/top.log; exit 1; }
	$(PYTHON) scripts/flow_gate.py --level top --gate-log $(BUILD)/gate/top.log \
		--setup $(TOP_DIR)/reports/5_2_route_setup.rpt --hold $(TOP_DIR)/reports/5_2_route_hold.rpt \
		--drc $(TOP_DIR)/reports/5_2_route_drc.rpt

# The gate must refuse a layout with an unconnected supply pin, an unrouted
# net, a DRC marker and negative slack, and one whose check did not finish.
gate-test:
	$(PYTHON) scripts/flow_gate.py --level test --gate-log tests/cases/flow_gate_bad_gate.log \
		--setup tests/cases/flow_gate_bad_setup.rpt --drc tests/cases/flow_gate_bad_drc.rpt; test $$? -eq 1
	$(PYTHON) scripts/flow_gate.py --level test --gate-log tests/cases/flow_gate_unfinished_gate.log \
		--setup tests/cases/flow_gate_bad_setup.rpt; test $$? -eq 2

clean-stamps:
	rm -rf $(BUILD)/stamps
include flow/eco.mk
