# SPARE CELLS
# The spare cells of both levels' final layouts against the SPARES section of
# each level's settings, a report a level in build/spare_check. BUILD comes
# from tools/tools.mk, CELL_LEFS, TILE_DIR and TOP_DIR from flow/layout.mk.

PYTHON ?= python3
SPARE_DIR := $(BUILD)/spare_check
SPARE_RUN = $(PYTHON) scripts/spare_check.py

.PHONY: spare-check spare-record spare-check-cases spare-check-eco

# Both levels run whatever the other gives, and a report is kept on a miss.
spare-check:
	@mkdir -p $(SPARE_DIR)
	@failed=0; \
	  $(SPARE_RUN) --def $(TILE_DIR)/final.def --netlist $(TILE_DIR)/synth.v --settings flow/settings/tile.tcl \
	    --lef $(CELL_LEFS) > $(SPARE_DIR)/banjul_tile.txt || failed=1; \
	  $(SPARE_RUN) --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/synth.v --settings flow/settings/top.tcl \
	    --lef $(CELL_LEFS) $(TILE_DIR)/banjul_tile.lef > $(SPARE_DIR)/banjul_det.txt || failed=1; \
	  for level in banjul_tile banjul_det; do \
	    grep -E '^FAIL| misses$$' $(SPARE_DIR)/$$level.txt | sed "s/^/$$level: /"; \
	  done; \
	  test $$failed -eq 0

# The reports go into runs/ only from here, by hand once a layout is accepted.
spare-record:
	@for pair in banjul_tile:tile banjul_det:top; do \
	  report=$(SPARE_DIR)/$${pair%:*}.txt; record=runs/spares_$${pair#*:}.txt; \
	  test -f $$report || { echo "no $$report: run make spare-check first"; exit 1; }; \
	  tail -1 $$report | grep -q ' misses$$' || { echo "$$report did not finish"; exit 1; }; \
	  { echo "Written by make spare-record from $$report."; cat $$report; } > $$record; \
	  echo "wrote $$record"; \
	done

# AFTER A METAL-ONLY CHANGE
# make spare-check-eco LEVEL=tile|top holds the spares of a patched layout
# to those of its base and to the list of spares that the change uses.
# Reach is judged on the base alone.
LEVEL ?= tile
SPARE_LEVEL_DIR = $(if $(filter top,$(LEVEL)),$(BASE_TOP_DIR),$(BASE_TILE_DIR))
BASE_DEF ?= $(SPARE_LEVEL_DIR)/final.def
BASE_NETLIST ?= $(SPARE_LEVEL_DIR)/synth.v
ECO_DEF ?= $(BUILD)/eco_$(LEVEL)/final.def
USED ?= $(BUILD)/eco_$(LEVEL)/spares.json
spare-check-eco:
	@mkdir -p $(SPARE_DIR)
	@test "$(LEVEL)" = tile || test "$(LEVEL)" = top || { echo "LEVEL must be tile or top, not $(LEVEL)"; exit 1; }
	$(SPARE_RUN) --base $(BASE_DEF) --def $(ECO_DEF) --used $(USED) --netlist $(BASE_NETLIST) \
	  --settings flow/settings/$(LEVEL).tcl --lef $(CELL_LEFS) $(if $(filter top,$(LEVEL)),$(BASE_TILE_DIR)/banjul_tile.lef) \
	  > $(SPARE_DIR)/eco_$(LEVEL).txt; status=$$?; \
	  grep -E '^FAIL|^worst reach| misses$$' $(SPARE_DIR)/eco_$(LEVEL).txt; exit $$status

# Each case is the same small layout with at most one fault, and must end
# with the status and the lines that its header names. The committed cases
# must be those that their generator writes. The cases of a metal-only
# change are held against the good layout with the spares that they list.
SPARE_ECO_CASES := $(sort $(wildcard tests/cases/spare_eco_*.def))
SPARE_CASES := $(filter-out $(SPARE_ECO_CASES),$(sort $(wildcard tests/cases/spare_*.def)))
spare-check-cases:
	@rm -rf $(BUILD)/spare_cases && mkdir -p $(BUILD)/spare_cases/written
	@test -n "$(SPARE_CASES)" && test -n "$(SPARE_ECO_CASES)" || { echo "FAIL tests/cases holds no spare case"; exit 1; }
	@$(PYTHON) scripts/spare_cases.py --out $(BUILD)/spare_cases/written > /dev/null
	@for file in $(BUILD)/spare_cases/written/*; do \
	  cmp -s $$file tests/cases/$$(basename $$file) \
	    || { echo "FAIL tests/cases/$$(basename $$file) is not what scripts/spare_cases.py writes"; exit 1; }; \
	done
	@for case in $(SPARE_CASES) $(SPARE_ECO_CASES); do \
	  test -f $(BUILD)/spare_cases/written/$$(basename $$case) \
	    || { echo "FAIL $$case is not written by scripts/spare_cases.py"; exit 1; }; \
	done
	@for case in $(SPARE_CASES); do \
	  log=$(BUILD)/spare_cases/$$(basename $$case .def).log; \
	  settings=$$(sed -n 's/^# Settings: //p' $$case); \
	  wanted=$$(sed -n 's/^# Ends with \([0-9]\) and: .*/\1/p' $$case); \
	  expected=$$(sed -n 's/^# Ends with [0-9] and: //p' $$case); \
	  test -n "$$settings" && test -n "$$wanted" && test -n "$$expected" \
	    || { echo "FAIL $$case names no settings, status or line"; exit 1; }; \
	  $(SPARE_RUN) --def $$case --netlist tests/cases/spare_cases.v --settings $$settings --lef $(CELL_LEFS) \
	    > $$log 2>&1; status=$$?; \
	  test $$status -eq $$wanted || { echo "FAIL $$case ended with $$status, not $$wanted"; cat $$log; exit 1; }; \
	  grep -qFx -- "$$expected" $$log || { echo "FAIL $$case ended with $$status, but without: $$expected"; cat $$log; exit 1; }; \
	  sed -n 's/^# Also: //p' $$case | while IFS= read -r further; do \
	    grep -qFx -- "$$further" $$log || { echo "FAIL $$case ended without: $$further"; exit 1; }; \
	  done || { cat $$log; exit 1; }; \
	  echo "PASS $$case ends with $$status and: $$expected"; \
	done
	@for case in $(SPARE_ECO_CASES); do \
	  log=$(BUILD)/spare_cases/$$(basename $$case .def).log; \
	  used=$(BUILD)/spare_cases/$$(basename $$case .def).used; \
	  settings=$$(sed -n 's/^# Settings: //p' $$case); \
	  base=$$(sed -n 's/^# Base: //p' $$case); \
	  wanted=$$(sed -n 's/^# Ends with \([0-9]\) and: .*/\1/p' $$case); \
	  expected=$$(sed -n 's/^# Ends with [0-9] and: //p' $$case); \
	  test -n "$$settings" && test -n "$$base" && test -n "$$wanted" && test -n "$$expected" \
	    && grep -q '^# Used: ' $$case || { echo "FAIL $$case names no settings, base, used spares, status or line"; exit 1; }; \
	  sed -n 's/^# Used: //p' $$case | tr ' ' '\n' > $$used; \
	  $(SPARE_RUN) --base $$base --def $$case --used $$used --netlist tests/cases/spare_cases.v --settings $$settings \
	    --lef $(CELL_LEFS) > $$log 2>&1; status=$$?; \
	  test $$status -eq $$wanted || { echo "FAIL $$case ended with $$status, not $$wanted"; cat $$log; exit 1; }; \
	  grep -qFx -- "$$expected" $$log || { echo "FAIL $$case ended with $$status, but without: $$expected"; cat $$log; exit 1; }; \
	  sed -n 's/^# Also: //p' $$case | while IFS= read -r further; do \
	    grep -qFx -- "$$further" $$log || { echo "FAIL $$case ended without: $$further"; exit 1; }; \
	  done || { cat $$log; exit 1; }; \
	  echo "PASS $$case ends with $$status and: $$expected"; \
	done
