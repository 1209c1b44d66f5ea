# CLOCK TREE
# Insertion delay and skew of each level's tree, from the routed database with
# extracted parasitics, one session for each corner. PNR_RUN, THREADS and
# BUILD come from tools/tools.mk.

PYTHON ?= python3
CLOCK_TREE_DIR := $(BUILD)/clock_tree
CLOCK_TREE_TILE_DB ?= $(SIGNED_TILE)/5_3_eco.odb
CLOCK_TREE_TOP_DB ?= $(SIGNED_TOP)/5_3_eco.odb
CLOCK_TREE_CORNERS := SS FF
CLOCK_TREE_RUNS := $(foreach corner,$(CLOCK_TREE_CORNERS),tile_$(corner) top_$(corner))

.PHONY: clock-tree clock-tree-test clock-tree-limit-test clock-tree-sessions $(addprefix clock-tree-,$(CLOCK_TREE_RUNS))

clock-tree: clock-tree-sessions
	$(PYTHON) scripts/clock_tree.py judge $(addprefix --corner ,$(CLOCK_TREE_CORNERS)) --summary $(CLOCK_TREE_DIR)/summary.txt \
	  $(foreach run,$(CLOCK_TREE_RUNS),$(CLOCK_TREE_DIR)/$(run).rpt)

clock-tree-sessions: $(addprefix clock-tree-,$(CLOCK_TREE_RUNS))

# A session that fails leaves its exit status beside the report, and the judge
# then refuses the report, so every session runs whatever the others give.
# $(call clock-tree-session,LEVEL,CORNER,DATABASE,FOLDER[,VARIABLES])
define clock-tree-session
	@mkdir -p $(4)
	@rm -f $(4)/$(1)_$(2).rpt $(4)/$(1)_$(2).status
	@echo "clock tree of $(3) at $(2)"
	@$(5) CLOCK_TREE_LEVEL=$(1) CLOCK_TREE_CORNER=$(2) CLOCK_TREE_DB=$(3) CLOCK_TREE_REPORT=$(4)/$(1)_$(2).rpt \
	  BUILD=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) scripts/clock_tree.tcl > $(4)/$(1)_$(2).log 2>&1; \
	  status=$$?; echo $$status > $(4)/$(1)_$(2).status; \
	  if [ $$status -ne 0 ]; then tail -5 $(4)/$(1)_$(2).log; fi
endef

$(foreach corner,$(CLOCK_TREE_CORNERS),clock-tree-tile_$(corner)): clock-tree-tile_%:
	$(call clock-tree-session,tile,$*,$(CLOCK_TREE_TILE_DB),$(CLOCK_TREE_DIR),$(SIGNED_ENV))

$(foreach corner,$(CLOCK_TREE_CORNERS),clock-tree-top_$(corner)): clock-tree-top_%:
	$(call clock-tree-session,top,$*,$(CLOCK_TREE_TOP_DB),$(CLOCK_TREE_DIR),$(SIGNED_ENV))

# The judge must pass a good report and list exactly the misses of each bad
# one, refuse a report that was cut short, lacks a setting or finds no
# register at a tile's ports, and say that a level without SRAMs has no lead
# window.
# $(call clock-tree-case,CASE,STATUS,KEYS[,TEXT])
define clock-tree-case
	@$(PYTHON) scripts/clock_tree.py judge tests/cases/clock_tree_$(1).rpt > $(CLOCK_TREE_DIR)/case_$(1).txt; \
	  status=$$?; if [ $$status -ne $(2) ]; then cat $(CLOCK_TREE_DIR)/case_$(1).txt; \
	  echo "FAIL clock_tree_$(1) ended with $$status, not $(2)"; exit 1; fi
	@found="$$(sed -n 's/^miss \([^ ]*\) .*/\1/p' $(CLOCK_TREE_DIR)/case_$(1).txt | sort | xargs)"; \
	  wanted="$$(printf '%s\n' $(3) | sort | xargs)"; \
	  if [ "$$found" != "$$wanted" ]; then cat $(CLOCK_TREE_DIR)/case_$(1).txt; \
	  echo "FAIL clock_tree_$(1) lists '$$found', not '$$wanted'"; exit 1; fi
	@test -z "$(4)" || grep -qF "$(4)" $(CLOCK_TREE_DIR)/case_$(1).txt \
	  || { cat $(CLOCK_TREE_DIR)/case_$(1).txt; echo "FAIL clock_tree_$(1) does not say '$(4)'"; exit 1; }
	@echo "PASS clock_tree_$(1) ends with $(2) $(3)"
endef

clock-tree-test:
	@mkdir -p $(CLOCK_TREE_DIR)
	$(call clock-tree-case,pass,0,)
	$(call clock-tree-case,skew_over,1,clock-tree-top-skew clock-tree-top-port-skew)
	$(call clock-tree-case,slew_over,1,clock-tree-top-clock-slew)
	$(call clock-tree-case,register_slew_over,1,clock-tree-top-register-slew,33.1 ps at SS)
	$(call clock-tree-case,port_offset,1,clock-tree-top-port-skew,+40.0 ps from the mean of all registers)
	$(call clock-tree-case,insertion_over,1,clock-tree-top-insertion)
	$(call clock-tree-case,sram_lead_under,1,clock-tree-top-sram-lead)
	$(call clock-tree-case,sram_lead_over,1,clock-tree-top-sram-lead,97.0 ps at SS)
	$(call clock-tree-case,tile_pass,0,,no SRAM so no lead window)
	$(call clock-tree-case,tile_insertion_over,1,clock-tree-tile-insertion)
	$(call clock-tree-case,truncated,2,,stops inside section slew)
	$(call clock-tree-case,lead_unset,2,,lacks sram_lead_min)
	$(call clock-tree-case,tile_target_unset,2,,lacks cts_insertion_target_ff)
	$(call clock-tree-case,tile_window,2,,but lists no SRAM clock pins)
	$(call clock-tree-case,window_inverted,2,,which no SRAM can meet)
	$(call clock-tree-case,tile_lead_over,1,clock-tree-top-tile-lead,73.4 ps at SS)
	$(call clock-tree-case,tile_lead_unset,2,,lacks tile_lead_max_ss)
	$(call clock-tree-case,tile_facing_none,2,,finds no register of the top at the ports of g_lane[0].u_tile/clk)

# The routed tile under an SDC that limits the clock network's slew: the
# session must see the limit and the judge the pins over it.
clock-tree-limit-test:
	$(call clock-tree-session,tile,SS,$(CLOCK_TREE_TILE_DB),$(CLOCK_TREE_DIR)/limit,$(SIGNED_ENV) SDC=tests/cases/clock_tree_slew_limit.sdc)
	@$(PYTHON) scripts/clock_tree.py judge $(CLOCK_TREE_DIR)/limit/tile_SS.rpt > $(CLOCK_TREE_DIR)/limit/judge.txt; \
	  status=$$?; cat $(CLOCK_TREE_DIR)/limit/judge.txt; test $$status -eq 1
	@grep -q "^miss clock-tree-tile-clock-slew " $(CLOCK_TREE_DIR)/limit/judge.txt
