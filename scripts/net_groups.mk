# NET GROUPS
# The top's signal nets by what they connect: repeaters, routed wire by
# layer, spans, setup slack at placement and after routing, and power, from
# the latest routed DEF of the top unless NET_GROUPS_DEF names another.
# PNR_RUN, THREADS and BUILD come from tools/tools.mk, CELL_LEFS and
# LAYOUT_ENV from flow/layout.mk.

PYTHON ?= python3
NET_GROUPS_DIR := $(SIGNED_TOP)
NET_GROUPS_SESSIONS := $(BUILD)/net_groups
NET_GROUPS_DEF ?= $(shell $(PYTHON) scripts/net_groups.py latest $(NET_GROUPS_DIR))
NET_GROUPS_PLACE_DB ?= $(SIGNED_TOP_PLACED)
NET_GROUPS_ROUTED_DB ?= $(NET_GROUPS_DIR)/5_3_eco.odb
NET_GROUPS_SPEF ?= $(BUILD)/signoff/banjul_det_1300/parasitics/SS.spef
NET_GROUPS_POWER ?= $(BUILD)/signoff/banjul_det_1300/report.json
# placement: the kit's wire values, as the placement stage times; rules: the
# extraction rules first, as the clock tree stage does.
NET_GROUPS_ESTIMATES ?= placement
NET_GROUPS_RUN = $(PYTHON) scripts/net_groups.py --lef $(CELL_LEFS)

# $(call net_groups_session,DATABASE,PARASITICS,NAME)
define net_groups_session
$(LAYOUT_ENV) $(SIGNED_ENV) NET_GROUPS_DB=$(1) NET_GROUPS_PARASITICS=$(2) NET_GROUPS_REPORT=$(NET_GROUPS_SESSIONS)/$(3).rpt \
  $(PNR_RUN) scripts/net_groups.tcl > $(NET_GROUPS_SESSIONS)/$(3).log 2>&1 \
  || { tail -5 $(NET_GROUPS_SESSIONS)/$(3).log; exit 1; }
endef

.PHONY: net-groups net-groups-test

net-groups:
	@layout="$(NET_GROUPS_DEF)"; \
	  test -n "$$layout" || { echo "no routed DEF of the top in $(NET_GROUPS_DIR)"; exit 1; }; \
	  mkdir -p $(NET_GROUPS_SESSIONS); rm -f $(NET_GROUPS_SESSIONS)/*.rpt; \
	  echo "net groups of $$layout"; \
	  $(call net_groups_session,$(NET_GROUPS_PLACE_DB),$(NET_GROUPS_ESTIMATES),placement); \
	  $(call net_groups_session,$(NET_GROUPS_ROUTED_DB),$(NET_GROUPS_SPEF),routed); \
	  $(NET_GROUPS_RUN) $(SIGNED_TILE)/banjul_tile.lef --def $$layout --netlist $(SIGNED_TOP_SYNTH) \
	    --slack placement $(NET_GROUPS_SESSIONS)/placement.rpt --slack routed $(NET_GROUPS_SESSIONS)/routed.rpt \
	    --spef $(NET_GROUPS_SPEF) --power $(NET_GROUPS_POWER) > $(NET_GROUPS_DIR)/net_groups.txt.new; \
	  status=$$?; tail -1 $(NET_GROUPS_DIR)/net_groups.txt.new; \
	  if [ $$status -ne 0 ]; then grep '^groups against' $(NET_GROUPS_DIR)/net_groups.txt.new; exit 1; fi
	@mv $(NET_GROUPS_DIR)/net_groups.txt.new $(NET_GROUPS_DIR)/net_groups.txt

# A small routed layout must come out as counted by hand. The same layout
# with a diagonal wire must be refused as unreadable, and one with a routed
# supply net in NETS must fail the sum.
NET_CASES := tests/cases/net_groups
NET_CASES_RUN = $(NET_GROUPS_RUN) $(NET_CASES)_tile.lef --netlist tests/cases/cell_classes.v
net-groups-test:
	@mkdir -p $(BUILD)/net_groups_cases
	$(NET_CASES_RUN) --def $(NET_CASES)_good.def > $(BUILD)/net_groups_cases/good.txt
	grep -Eq '^alpha write C +1 +1 +0 +0 +0 +1$$' $(BUILD)/net_groups_cases/good.txt
	grep -Eq '^alpha write A\+B\+C +0\.0 +5\.0 +0\.0 +0\.0 +0\.0 +55\.0 +0\.0 +60\.0 +0$$' $(BUILD)/net_groups_cases/good.txt
	grep -Eq '^tile alpha pins +2 +0 +0 +0 +1 +1$$' $(BUILD)/net_groups_cases/good.txt
	grep -Eq '^whole DEF .* 207\.7 +2$$' $(BUILD)/net_groups_cases/good.txt
	grep -Eq '^alpha write C +1 +135\.9 +135\.9$$' $(BUILD)/net_groups_cases/good.txt
	$(NET_CASES_RUN) --def $(NET_CASES)_diagonal.def > $(BUILD)/net_groups_cases/diagonal.txt; test $$? -eq 2
	grep -q '^NET GROUPS ERROR .*diagonal wire on net net6' $(BUILD)/net_groups_cases/diagonal.txt
	$(NET_CASES_RUN) --def $(NET_CASES)_power.def > $(BUILD)/net_groups_cases/power.txt; test $$? -eq 1
	grep -q '^groups against the whole DEF: 207.7 of 212.7 um .* 1 routed nets in no group' \
	  $(BUILD)/net_groups_cases/power.txt
	@echo "net-groups-test: every case judged as it must be"
