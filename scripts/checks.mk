# CHECKS
# Scan shift, four-state reset and the total SLVT share. SIM, PNR_RUN, THREADS
# and BUILD come from tools/tools.mk. Each run leaves result.txt and its log in
# its own folder under build/checks.
include tools/sim_checks.mk

PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECK_TILE_DIR := $(SIGNED_TILE)
CHECK_TOP_DIR := $(SIGNED_TOP)
CHECK_SRAM_MODELS := rtl/macros/fakeram7_64x256.v rtl/macros/fakeram7_128x64.v rtl/macros/fakeram_256x64.v
CHECK_TILE_RTL = $(shell $(PYTHON) scripts/rtl_files.py banjul_tile)
CHECK_TOP_RTL = $(shell $(PYTHON) scripts/rtl_files.py banjul_det)
CHECK_MEMORY_RTL := rtl/banjul_mem_if.v rtl/banjul_sram_64x256.v rtl/banjul_sram_128x64.v

.PHONY: checks check-netlists scan-shift scan-shift-tile scan-shift-top scan-shift-mutants \
	reset-xsim reset-xsim-tile-rtl reset-xsim-tile reset-xsim-top-rtl reset-xsim-top reset-xsim-mutants \
	vt-share-total vt-share-total-test

checks: vt-share-total-test vt-share-total scan-shift scan-shift-mutants reset-xsim reset-xsim-mutants

# STITCHED NETLISTS
# Written from the latest stage database of each level: the last in flow
# order that is no older than the one before it. CHECK_STAGE_TILE and
# CHECK_STAGE_TOP name another. The layout's own rules are never run from here.
# The stage is chosen once, as make starts, so that a stage the router
# finishes meanwhile does not change it halfway.
ifeq ($(origin CHECK_STAGE_TILE),undefined)
CHECK_STAGE_TILE := $(shell $(PYTHON) scripts/checks_netlist.py latest $(CHECK_TILE_DIR) 2>/dev/null)
endif
ifeq ($(origin CHECK_STAGE_TOP),undefined)
CHECK_STAGE_TOP := $(shell $(PYTHON) scripts/checks_netlist.py latest $(CHECK_TOP_DIR) 2>/dev/null)
endif
CHECK_TILE_NETLIST = $(CHECKS_DIR)/netlists/banjul_tile_$(CHECK_STAGE_TILE).v
CHECK_TOP_NETLIST = $(CHECKS_DIR)/netlists/banjul_det_$(CHECK_STAGE_TOP).v

# $(call write-netlist,LEVEL_DIR,STAGE,NETLIST)
define write-netlist
	@test -n "$(2)" || { echo "no stitched stage database in $(1)"; exit 1; }
	@test -f $(1)/$(2).odb || { echo "missing $(1)/$(2).odb"; exit 1; }
	@mkdir -p $(dir $(3))
	@if [ ! -f $(3) ] || [ $(1)/$(2).odb -nt $(3) ]; then \
	  echo "writing $(3) from $(1)/$(2).odb"; \
	  CHECK_DB=$(1)/$(2).odb CHECK_NETLIST=$(3).new $(PNR_RUN) scripts/checks_netlist.tcl > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }; \
	  mv $(3).new $(3); \
	fi
endef

check-netlists:
	$(call write-netlist,$(CHECK_TILE_DIR),$(CHECK_STAGE_TILE),$(CHECK_TILE_NETLIST))
	$(call write-netlist,$(CHECK_TOP_DIR),$(CHECK_STAGE_TOP),$(CHECK_TOP_NETLIST))

# SCAN SHIFT
# Every chain shifts a random pattern with scan_en high, for the longest chain
# and 64 cycles more. At the top the tiles run from their own stitched netlist.
SCAN_SHIFT_TIMEOUT ?= 3600
SCAN_SHIFT_RUN = $(PYTHON) scripts/scan_shift.py run --sim "$(SIM_CHECK_RUN) $(SIM_GATE_OPTIONS)"

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: check-netlists
	$(PYTHON) scripts/scan_shift.py generate --netlist $(CHECK_TILE_NETLIST) --chains 8 \
	  --kept-off 'spare_*' --out $(CHECKS_DIR)/scan_shift_tile
	$(SCAN_SHIFT_RUN) --out $(CHECKS_DIR)/scan_shift_tile --timeout $(SCAN_SHIFT_TIMEOUT)

scan-shift-top: check-netlists
	$(PYTHON) scripts/scan_shift.py generate --netlist $(CHECK_TOP_NETLIST) --top banjul_det --chains 72 \
	  --block banjul_tile=$(CHECK_TILE_NETLIST) $(addprefix --model ,$(CHECK_SRAM_MODELS)) \
	  --kept-off '*reset_sync*' --kept-off 'spare_*' --out $(CHECKS_DIR)/scan_shift_top
	$(SCAN_SHIFT_RUN) --out $(CHECKS_DIR)/scan_shift_top --timeout $(SCAN_SHIFT_TIMEOUT)

# Each copy of the tile's netlist carries one scan fault and must fail: two
# flops of different chains with their SI pins swapped, one flop's SE tied
# low, and an inverter ahead of one SI. The first and last are trace faults;
# each copy is simulated all the same, so that the shift is seen to fail too.
SCAN_MUTANT_DIR = $(CHECKS_DIR)/scan_shift_mutants
scan-shift-mutants: check-netlists
	@mkdir -p $(SCAN_MUTANT_DIR)
	$(PYTHON) scripts/scan_shift.py pick --netlist $(CHECK_TILE_NETLIST) --kept-off 'spare_*' --chain 2 --chain 5 > $(SCAN_MUTANT_DIR)/flops.txt
	@read first second < $(SCAN_MUTANT_DIR)/flops.txt; \
	$(PYTHON) scripts/scan_shift.py mutate --netlist $(CHECK_TILE_NETLIST) --output $(SCAN_MUTANT_DIR)/swap_si.v \
	  --swap-si "$$first" "$$second" && \
	$(PYTHON) scripts/scan_shift.py mutate --netlist $(CHECK_TILE_NETLIST) --output $(SCAN_MUTANT_DIR)/tie_se.v \
	  --tie-se "$$first" && \
	$(PYTHON) scripts/scan_shift.py mutate --netlist $(CHECK_TILE_NETLIST) --output $(SCAN_MUTANT_DIR)/invert_si.v \
	  --invert-si "$$first"
	@passed=0; \
	for mutant in swap_si tie_se invert_si; do \
	  out=$(SCAN_MUTANT_DIR)/$$mutant; \
	  $(PYTHON) scripts/scan_shift.py generate --netlist $$out.v --chains 8 --kept-off 'spare_*' --out $$out --keep-going \
	    > $$out.log 2>&1; \
	  $(SCAN_SHIFT_RUN) --out $$out --timeout $(SCAN_SHIFT_TIMEOUT) >> $$out.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^SCAN SHIFT FAIL" $$out.log; then \
	    echo "PASS $$mutant is refused:"; grep -E "^(FAULT|chain [0-9]+: [0-9]+ of)" $$out.log | head -4; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$mutant was not refused (exit $$code), see $$out.log"; \
	  fi; \
	done; \
	test $$passed -eq 3

# RESET
# From all-X, rst_n low for 16 cycles, then idle, a short stream and a tail.
# The tile runs inside its memory interface and SRAM models; at the top the
# tile is its RTL. Netlist runs take the synthesized netlists unless
# RESET_TILE_NETLIST or RESET_TOP_NETLIST names another.
RESET_TILE_NETLIST ?= $(CHECK_TILE_DIR)/synth.v
RESET_TOP_NETLIST ?= $(CHECK_TOP_DIR)/synth.v
RESET_XSIM_TIMEOUT ?= 1800
RESET_TILE_CASE := --vectors tests/cases/workload.tile0.events.hex --stream 800
RESET_TOP_CASE := --vectors tests/cases/workload.beats.hex --stream 900
RESET_XSIM_RUN = $(PYTHON) scripts/reset_xsim.py run --timeout $(RESET_XSIM_TIMEOUT)

reset-xsim: reset-xsim-tile-rtl reset-xsim-tile reset-xsim-top-rtl reset-xsim-top

reset-xsim-tile-rtl:
	$(PYTHON) scripts/reset_xsim.py generate --level tile --design rtl --rtl $(CHECK_TILE_RTL) $(CHECK_MEMORY_RTL) \
	  $(addprefix --macro ,$(CHECK_SRAM_MODELS)) $(RESET_TILE_CASE) --out $(CHECKS_DIR)/reset_xsim_tile_rtl
	$(RESET_XSIM_RUN) --sim "$(SIM_CHECK_RUN)" --out $(CHECKS_DIR)/reset_xsim_tile_rtl

reset-xsim-tile:
	$(PYTHON) scripts/reset_xsim.py generate --level tile --design netlist --netlist $(RESET_TILE_NETLIST) \
	  --rtl $(CHECK_MEMORY_RTL) $(addprefix --macro ,$(CHECK_SRAM_MODELS)) $(RESET_TILE_CASE) \
	  --out $(CHECKS_DIR)/reset_xsim_tile
	$(RESET_XSIM_RUN) --sim "$(SIM_CHECK_RUN) $(SIM_GATE_OPTIONS)" --out $(CHECKS_DIR)/reset_xsim_tile

reset-xsim-top-rtl:
	$(PYTHON) scripts/reset_xsim.py generate --level top --design rtl --rtl $(CHECK_TOP_RTL) \
	  $(addprefix --macro ,$(CHECK_SRAM_MODELS)) $(RESET_TOP_CASE) --out $(CHECKS_DIR)/reset_xsim_top_rtl
	$(RESET_XSIM_RUN) --sim "$(SIM_CHECK_RUN)" --out $(CHECKS_DIR)/reset_xsim_top_rtl

reset-xsim-top:
	$(PYTHON) scripts/reset_xsim.py generate --level top --design netlist --netlist $(RESET_TOP_NETLIST) \
	  --rtl $(CHECK_TILE_RTL) $(addprefix --macro ,$(CHECK_SRAM_MODELS)) $(RESET_TOP_CASE) \
	  --out $(CHECKS_DIR)/reset_xsim_top
	$(RESET_XSIM_RUN) --sim "$(SIM_CHECK_RUN) $(SIM_GATE_OPTIONS)" --out $(CHECKS_DIR)/reset_xsim_top

# Copies of the synthesized netlists with one control register's reset taken
# off must fail: the tile's sample RAM enable, the tile's write window count,
# and the top's merger credit count, which the hub's reset branch resets.
RESET_MUTANT_DIR = $(CHECKS_DIR)/reset_xsim_mutants
RESET_HUB_RESET := u_hub.u_reset_tree.stage_2_rst_n$$_DFF_P_:QN
reset-xsim-mutants:
	@mkdir -p $(RESET_MUTANT_DIR)
	$(PYTHON) scripts/reset_xsim.py mutate --netlist $(RESET_TILE_NETLIST) --output $(RESET_MUTANT_DIR)/tile_sample_en.v \
	  --register '^u_control\.sample_en\$$' --reset-net rst_n --reset-level 0
	$(PYTHON) scripts/reset_xsim.py mutate --netlist $(RESET_TILE_NETLIST) --output $(RESET_MUTANT_DIR)/tile_write_window.v \
	  --register '^u_control\.write_window\[' --reset-net rst_n --reset-level 0
	$(PYTHON) scripts/reset_xsim.py mutate --netlist $(RESET_TOP_NETLIST) --output $(RESET_MUTANT_DIR)/top_credits.v \
	  --register '^u_hub\.u_flow_control\.credits\[' --reset-pin '$(RESET_HUB_RESET)' --reset-level 1
	@passed=0; \
	for mutant in tile_sample_en tile_write_window top_credits; do \
	  out=$(RESET_MUTANT_DIR)/$$mutant; \
	  case $$mutant in \
	    tile_*) $(PYTHON) scripts/reset_xsim.py generate --level tile --design netlist --netlist $$out.v \
	              --rtl $(CHECK_MEMORY_RTL) $(addprefix --macro ,$(CHECK_SRAM_MODELS)) $(RESET_TILE_CASE) \
	              --out $$out > $$out.log 2>&1 ;; \
	    top_*) $(PYTHON) scripts/reset_xsim.py generate --level top --design netlist --netlist $$out.v \
	              --rtl $(CHECK_TILE_RTL) $(addprefix --macro ,$(CHECK_SRAM_MODELS)) $(RESET_TOP_CASE) \
	              --out $$out > $$out.log 2>&1 ;; \
	  esac; \
	  $(RESET_XSIM_RUN) --sim "$(SIM_CHECK_RUN) $(SIM_GATE_OPTIONS)" --out $$out >> $$out.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^RESET XSIM FAIL" $$out.log && grep -q "^RESET XSIM ERROR" $$out.log; then \
	    echo "PASS $$mutant is refused:"; grep -m 2 "^RESET XSIM ERROR" $$out.log; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$mutant was not refused (exit $$code), see $$out.log"; \
	  fi; \
	done; \
	test $$passed -eq 3

# TOTAL SLVT SHARE
# Both levels' latest stitched netlists, the tile counted once for each
# instance in the top's netlist (NUM_TILES, where set, must agree).
vt-share-total: check-netlists
	$(PYTHON) scripts/vt_share_total.py --tile $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  $(if $(NUM_TILES),--tiles $(NUM_TILES)) > $(CHECKS_DIR)/vt_share_total.txt; \
	  code=$$?; cat $(CHECKS_DIR)/vt_share_total.txt; test $$code -eq 0

# The pair must pass, the second top must fail (counted once, or with its
# taps, its tiles would pass), and a garbled or miscounted netlist is an error.
vt-share-total-test:
	$(PYTHON) scripts/vt_share_total.py --tile tests/cases/vt_share_total_tile.v --top tests/cases/vt_share_total_top_pass.v --tiles 2
	$(PYTHON) scripts/vt_share_total.py --tile tests/cases/vt_share_total_tile.v --top tests/cases/vt_share_total_top_fail.v --tiles 2; \
	  test $$? -eq 1
	$(PYTHON) scripts/vt_share_total.py --tile tests/cases/vt_share_garbled.v --top tests/cases/vt_share_total_top_pass.v; \
	  test $$? -eq 2
	$(PYTHON) scripts/vt_share_total.py --tile tests/cases/vt_share_total_tile.v --top tests/cases/vt_share_total_top_pass.v --tiles 8; \
	  test $$? -eq 2
