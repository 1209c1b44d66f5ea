# CELL CLASSES
# The top's own placed cells by class and area, and where its hold buffers
# and repeaters sit, from the latest layout DEF of the top unless
# CELL_CLASSES_DEF names another. BUILD comes from tools/tools.mk and
# CELL_LEFS from flow/layout.mk.

PYTHON ?= python3
CELL_CLASSES_DIR := $(SIGNED_TOP)
CELL_CLASSES_DEF ?= $(shell $(PYTHON) scripts/cell_classes.py latest $(CELL_CLASSES_DIR))
CELL_CLASSES_RUN = $(PYTHON) scripts/cell_classes.py --chains

.PHONY: cell-classes cell-classes-test

cell-classes:
	@layout="$(CELL_CLASSES_DEF)"; \
	  test -n "$$layout" || { echo "no layout DEF of the top in $(CELL_CLASSES_DIR)"; exit 1; }; \
	  echo "cell classes of $$layout"; \
	  $(CELL_CLASSES_RUN) --def $$layout --netlist $(SIGNED_TOP_SYNTH) \
	    --lef $(CELL_LEFS) $(SIGNED_TILE)/banjul_tile.lef > $(CELL_CLASSES_DIR)/cell_classes.txt.new; \
	  status=$$?; tail -1 $(CELL_CLASSES_DIR)/cell_classes.txt.new; \
	  if [ $$status -ne 0 ]; then grep '^unclassified ' $(CELL_CLASSES_DIR)/cell_classes.txt.new | head -20; exit 1; fi
	@mv $(CELL_CLASSES_DIR)/cell_classes.txt.new $(CELL_CLASSES_DIR)/cell_classes.txt

# A small layout must come out as counted by hand, and the count must refuse
# the same layout cut short and one with a cell that no rule places.
CELL_CASES := tests/cases/cell_classes
CELL_CASES_RUN = $(CELL_CLASSES_RUN) --netlist $(CELL_CASES).v --lef $(CELL_LEFS) $(CELL_CASES)_tile.lef
cell-classes-test:
	@mkdir -p $(BUILD)/cell_classes_cases
	$(CELL_CASES_RUN) --def $(CELL_CASES)_good.def > $(BUILD)/cell_classes_cases/good.txt
	grep -Eq '^total +12 ' $(BUILD)/cell_classes_cases/good.txt
	grep -Eq '^hold buffers +1 ' $(BUILD)/cell_classes_cases/good.txt
	grep -Eq '^fillers and decaps \(apart\) +1 ' $(BUILD)/cell_classes_cases/good.txt
	grep -Eq '^from tile outputs +1 +1 +0 ' $(BUILD)/cell_classes_cases/good.txt
	grep -Eq '^port registers +2 +0 +2 ' $(BUILD)/cell_classes_cases/good.txt
	$(CELL_CASES_RUN) --def $(CELL_CASES)_cut.def > $(BUILD)/cell_classes_cases/cut.txt; test $$? -eq 2
	grep -q '^CELL CLASSES ERROR .*ends inside NETS' $(BUILD)/cell_classes_cases/cut.txt
	$(CELL_CASES_RUN) --def $(CELL_CASES)_stray.def > $(BUILD)/cell_classes_cases/stray.txt; test $$? -eq 1
	grep -q '^unclassified stray7 ' $(BUILD)/cell_classes_cases/stray.txt
	@echo "cell-classes-test: every case judged as it must be"
