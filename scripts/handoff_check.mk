# HAND-OFF CHECK
# The views of make handoff read back in fresh router sessions, one view a
# session, and judged against each other and the final DEF. PNR_RUN, THREADS
# and BUILD come from tools/tools.mk. The check reads what build/handoff holds
# and never rebuilds it, so a missing view fails here.

PYTHON ?= python3
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_CHECK_VIEWS ?= $(BUILD)/handoff
HANDOFF_CHECK_DEF ?= $(SIGNED_TOP)/final.def
HANDOFF_CHECK_TILE ?= $(SIGNED_TILE)
HANDOFF_CHECK_TIMEOUT_S ?= 900
# The models serve both grades, so each must state a minimum period within
# the 1300 MHz grade's clock.
HANDOFF_PERIOD_LIMITS ?= signoff/banjul_det_1300.limits.toml

# $(call handoff_session,KIND,VIEW,PREFIX) leaves PREFIX.rpt, PREFIX.log and
# PREFIX.status (the session's exit status).
define handoff_session
rm -f $(3).rpt $(3).status; \
HANDOFF_SESSION=$(1) HANDOFF_VIEW=$(2) HANDOFF_REPORT=$(3).rpt $(SIGNED_ENV) \
  timeout $(HANDOFF_CHECK_TIMEOUT_S) $(PNR_RUN) scripts/handoff_check.tcl > $(3).log 2>&1; \
echo $$? > $(3).status
endef

# $(call handoff_judge,VIEWS,SESSIONS) writes SESSIONS/handoff_check.txt and
# ends with the judge's status: 1 for a miss, 2 where it cannot judge.
define handoff_judge
mkdir -p $(2); \
$(call handoff_session,lef,$(1)/banjul_det.lef,$(2)/lef); \
$(call handoff_session,liberty,$(1)/banjul_det_ss.lib,$(2)/liberty_ss); \
$(call handoff_session,liberty,$(1)/banjul_det_ff.lib,$(2)/liberty_ff); \
$(call handoff_session,netlist,$(1)/banjul_det.v,$(2)/netlist); \
$(PYTHON) scripts/handoff_check.py views --views $(1) --sessions $(2) --def $(HANDOFF_CHECK_DEF) \
  --settings flow/settings/top.tcl --tile-ss $(HANDOFF_CHECK_TILE)/banjul_tile_ss.lib \
  --tile-ff $(HANDOFF_CHECK_TILE)/banjul_tile_ff.lib --limits $(HANDOFF_PERIOD_LIMITS) > $(2)/handoff_check.txt
endef

.PHONY: handoff-check handoff-check-test handoff-period-test lef-pins-test

# The top's LEF and the tile's keep every pin of release 1.3, so that the
# integration team's LEF stays good. The tables were written from release
# 1.1's LEFs, and release 1.3's matched them pin for pin at its sign-off
# (make-signoff-13), as release 1.2's had.
HANDOFF_PINS_TOP := tests/cases/lef_pins_banjul_det_1.1.txt
HANDOFF_PINS_TILE := tests/cases/lef_pins_banjul_tile_1.1.txt

handoff-check:
	@$(call handoff_judge,$(HANDOFF_CHECK_VIEWS),$(HANDOFF_CHECK_DIR)); \
	  status=$$?; cat $(HANDOFF_CHECK_DIR)/handoff_check.txt; \
	  $(PYTHON) scripts/lef_pins.py compare --lef $(HANDOFF_CHECK_VIEWS)/banjul_det.lef --macro banjul_det \
	    --table $(HANDOFF_PINS_TOP) > $(HANDOFF_CHECK_DIR)/lef_pins.txt; top=$$?; \
	  $(PYTHON) scripts/lef_pins.py compare --lef $(HANDOFF_CHECK_TILE)/banjul_tile.lef --macro banjul_tile \
	    --table $(HANDOFF_PINS_TILE) >> $(HANDOFF_CHECK_DIR)/lef_pins.txt; tile=$$?; \
	  cat $(HANDOFF_CHECK_DIR)/lef_pins.txt; \
	  exit $$(printf '%s\n' $$status $$top $$tile | sort -n | tail -1)

# PIN CASES
# A LEF with one pin moved by two tracks must be refused, and one with a pin
# shape that the table cannot hold cannot be judged.
lef-pins-test:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/lef_pins.py compare --lef tests/cases/lef_pins_block.lef --macro block \
	  --table tests/cases/lef_pins_block.txt
	$(PYTHON) scripts/lef_pins.py compare --lef tests/cases/lef_pins_block_moved.lef --macro block \
	  --table tests/cases/lef_pins_block.txt > $(HANDOFF_CHECK_DIR)/lef_pins_moved.txt; test $$? -eq 1
	grep "^miss: lef-pins block 1 pins differ in shape, layer or direction, first in_a" $(HANDOFF_CHECK_DIR)/lef_pins_moved.txt
	$(PYTHON) scripts/lef_pins.py compare --lef tests/cases/lef_pins_block_polygon.lef --macro block \
	  --table tests/cases/lef_pins_block.txt > $(HANDOFF_CHECK_DIR)/lef_pins_polygon.txt; test $$? -eq 2
	grep "^ERROR .*pin out_b has a POLYGON" $(HANDOFF_CHECK_DIR)/lef_pins_polygon.txt
	@echo "lef-pins-test: every case judged as it must be"

# PERIOD CASES
# Small models that need no build, so CI runs them. A model that states the
# top's own 745.3 ps against the tile's 819.6 ps must be refused, one that
# states no minimum period cannot be judged, and the flow's step must bring
# the first up to the tile's figure. That model passes the 1200 MHz grade's
# 833 ps and is refused at the 1300 MHz grade's 769 ps, and limits without a
# clock cannot be judged.
HANDOFF_PERIOD_CASES := $(HANDOFF_CHECK_DIR)/period_cases
HANDOFF_PERIOD_RUN = $(PYTHON) scripts/handoff_check.py period --corner ss --tile tests/cases/handoff_period_tile_ss.lib
handoff-period-test:
	@mkdir -p $(HANDOFF_PERIOD_CASES)
	$(HANDOFF_PERIOD_RUN) --model tests/cases/handoff_period_short_ss.lib --limits $(HANDOFF_PERIOD_LIMITS) \
	  > $(HANDOFF_PERIOD_CASES)/short.txt; test $$? -eq 1
	grep "^miss: handoff-period-ss the SS model states a minimum period of 745.3 ps, under the tile's 819.6 ps" \
	  $(HANDOFF_PERIOD_CASES)/short.txt
	$(HANDOFF_PERIOD_RUN) --model tests/cases/handoff_period_unstated_ss.lib --limits $(HANDOFF_PERIOD_LIMITS) \
	  > $(HANDOFF_PERIOD_CASES)/unstated.txt; test $$? -eq 2
	grep "^ERROR .*handoff_period_unstated_ss.lib states no minimum period" $(HANDOFF_PERIOD_CASES)/unstated.txt
	$(PYTHON) flow/model_period.py --model tests/cases/handoff_period_short_ss.lib \
	  --tile tests/cases/handoff_period_tile_ss.lib --out $(HANDOFF_PERIOD_CASES)/lifted_ss.lib
	$(HANDOFF_PERIOD_RUN) --model $(HANDOFF_PERIOD_CASES)/lifted_ss.lib --limits signoff/banjul_det.limits.toml
	$(HANDOFF_PERIOD_RUN) --model $(HANDOFF_PERIOD_CASES)/lifted_ss.lib --limits $(HANDOFF_PERIOD_LIMITS) \
	  > $(HANDOFF_PERIOD_CASES)/grade.txt; test $$? -eq 1
	grep "^miss: handoff-period-grade-ss the SS model states a minimum period of 819.6 ps, over the grade's 769.0 ps" \
	  $(HANDOFF_PERIOD_CASES)/grade.txt
	$(HANDOFF_PERIOD_RUN) --model $(HANDOFF_PERIOD_CASES)/lifted_ss.lib --limits tests/cases/handoff_period_no_clock.toml \
	  > $(HANDOFF_PERIOD_CASES)/no_clock.txt; test $$? -eq 2
	grep "^ERROR tests/cases/handoff_period_no_clock.toml states no clock period" $(HANDOFF_PERIOD_CASES)/no_clock.txt
	@echo "handoff-period-test: every case judged as it must be"

# CASES
# Copies of the hand-off, written under build/ from the real views. The FF
# model without the pin in_zone[3], a LEF one site wider than the die, a
# netlist with one buffer of a cell that no library holds, an SS model that
# states 100 ps, under any tile's figure, and one that states 900 ps, over
# the grade's period, must be refused as misses, and a hand-off without its
# netlist as unreadable.
HANDOFF_CASES := $(HANDOFF_CHECK_DIR)/cases
HANDOFF_CASE_NAMES := pin_removed wider unknown_cell period_short period_long no_netlist
HANDOFF_VIEW_FILES := banjul_det.lef banjul_det_ss.lib banjul_det_ff.lib banjul_det.v banjul_det_func.sdc

handoff-check-test: handoff-period-test
	@rm -rf $(HANDOFF_CASES)
	@for case in $(HANDOFF_CASE_NAMES); do \
	  mkdir -p $(HANDOFF_CASES)/$$case/views; \
	  for file in $(HANDOFF_VIEW_FILES); do \
	    test -f $(HANDOFF_CHECK_VIEWS)/$$file || { echo "missing $(HANDOFF_CHECK_VIEWS)/$$file, run make handoff"; exit 2; }; \
	    ln -s $(abspath $(HANDOFF_CHECK_VIEWS))/$$file $(HANDOFF_CASES)/$$case/views/$$file; \
	  done; \
	done
	@rm $(HANDOFF_CASES)/pin_removed/views/banjul_det_ff.lib $(HANDOFF_CASES)/wider/views/banjul_det.lef \
	  $(HANDOFF_CASES)/unknown_cell/views/banjul_det.v $(HANDOFF_CASES)/period_short/views/banjul_det_ss.lib \
	  $(HANDOFF_CASES)/period_long/views/banjul_det_ss.lib $(HANDOFF_CASES)/no_netlist/views/banjul_det.v
	sed '/^    pin("in_zone\[3\]") {/,/^    }/d' $(HANDOFF_CHECK_VIEWS)/banjul_det_ff.lib \
	  > $(HANDOFF_CASES)/pin_removed/views/banjul_det_ff.lib
	! cmp -s $(HANDOFF_CHECK_VIEWS)/banjul_det_ff.lib $(HANDOFF_CASES)/pin_removed/views/banjul_det_ff.lib
	@echo "case pin_removed"; $(call handoff_judge,$(HANDOFF_CASES)/pin_removed/views,$(HANDOFF_CASES)/pin_removed); \
	  test $$? -eq 1
	grep "^miss: handoff-pins the FF Liberty lacks 1 pins of the LEF: in_zone\[3\]" $(HANDOFF_CASES)/pin_removed/handoff_check.txt
	sed 's/^  SIZE 387.936 BY /  SIZE 387.99 BY /' $(HANDOFF_CHECK_VIEWS)/banjul_det.lef > $(HANDOFF_CASES)/wider/views/banjul_det.lef
	! cmp -s $(HANDOFF_CHECK_VIEWS)/banjul_det.lef $(HANDOFF_CASES)/wider/views/banjul_det.lef
	@echo "case wider"; $(call handoff_judge,$(HANDOFF_CASES)/wider/views,$(HANDOFF_CASES)/wider); \
	  test $$? -eq 1
	grep "^miss: handoff-lef-size LEF SIZE 387.990 x 652.320 um differs from the DEF die 387.936 x 652.320 um" \
	  $(HANDOFF_CASES)/wider/handoff_check.txt
	sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_X /' $(HANDOFF_CHECK_VIEWS)/banjul_det.v \
	  > $(HANDOFF_CASES)/unknown_cell/views/banjul_det.v
	! cmp -s $(HANDOFF_CHECK_VIEWS)/banjul_det.v $(HANDOFF_CASES)/unknown_cell/views/banjul_det.v
	@echo "case unknown_cell"; $(call handoff_judge,$(HANDOFF_CASES)/unknown_cell/views,$(HANDOFF_CASES)/unknown_cell); \
	  test $$? -eq 1
	grep "^miss: handoff-netlist-link link_design of banjul_det failed" $(HANDOFF_CASES)/unknown_cell/handoff_check.txt
	sed '/timing_type : minimum_period;/,/^      }$$/s/values("[0-9.]*")/values("100.00000")/' \
	  $(HANDOFF_CHECK_VIEWS)/banjul_det_ss.lib > $(HANDOFF_CASES)/period_short/views/banjul_det_ss.lib
	! cmp -s $(HANDOFF_CHECK_VIEWS)/banjul_det_ss.lib $(HANDOFF_CASES)/period_short/views/banjul_det_ss.lib
	@echo "case period_short"; $(call handoff_judge,$(HANDOFF_CASES)/period_short/views,$(HANDOFF_CASES)/period_short); \
	  test $$? -eq 1
	grep "^miss: handoff-period-ss the SS model states a minimum period of 100.0 ps, under the tile's" \
	  $(HANDOFF_CASES)/period_short/handoff_check.txt
	sed '/timing_type : minimum_period;/,/^      }$$/s/values("[0-9.]*")/values("900.00000")/' \
	  $(HANDOFF_CHECK_VIEWS)/banjul_det_ss.lib > $(HANDOFF_CASES)/period_long/views/banjul_det_ss.lib
	! cmp -s $(HANDOFF_CHECK_VIEWS)/banjul_det_ss.lib $(HANDOFF_CASES)/period_long/views/banjul_det_ss.lib
	@echo "case period_long"; $(call handoff_judge,$(HANDOFF_CASES)/period_long/views,$(HANDOFF_CASES)/period_long); \
	  test $$? -eq 1
	grep "^miss: handoff-period-grade-ss the SS model states a minimum period of 900.0 ps, over the grade's" \
	  $(HANDOFF_CASES)/period_long/handoff_check.txt
	@echo "case no_netlist"; $(call handoff_judge,$(HANDOFF_CASES)/no_netlist/views,$(HANDOFF_CASES)/no_netlist); \
	  test $$? -eq 2
	grep "^ERROR .*banjul_det.v is missing" $(HANDOFF_CASES)/no_netlist/handoff_check.txt
	@echo "handoff-check-test: every case judged as it must be"
