# HOLD SPARES
# Spare buffers for the top's SRAM inputs whose hold at the fast corner, as
# the top's sign-off at the 1300 MHz grade timed the layout, is under the
# target: a connection list in the metal ECO's format, into
# build/hold_spares. Setup is read at the same grade, so that the padding
# keeps its setup floor at the faster one. BUILD comes from tools/tools.mk,
# CELL_LEFS, TILE_DIR and TOP_DIR from flow/layout.mk.

PYTHON ?= python3
HOLD_SPARES_DIR := $(BUILD)/hold_spares
HOLD_SIGNOFF_TIMING ?= $(BUILD)/signoff/banjul_det_1300/timing/func
HOLD_TARGET_PS ?= 3.0
HOLD_SPARES_RUN = $(PYTHON) scripts/hold_spares.py --settings flow/settings/top.tcl

.PHONY: hold-spares hold-spares-test

hold-spares:
	@mkdir -p $(HOLD_SPARES_DIR)
	$(HOLD_SPARES_RUN) --lef $(CELL_LEFS) $(TILE_DIR)/banjul_tile.lef --def $(TOP_DIR)/final.def --hold-facts $(HOLD_SIGNOFF_TIMING)/FF/sta.tsv \
	  --setup-facts $(HOLD_SIGNOFF_TIMING)/SS/sta.tsv --target-ps $(HOLD_TARGET_PS) \
	  --out $(HOLD_SPARES_DIR)/connections.txt --spares-record $(HOLD_SPARES_DIR)/spares.json \
	  --report $(HOLD_SPARES_DIR)/report.txt

# CASES
# One small layout: two pins padded as listed, one whose two buffers would
# break the setup floor and so leaves no list, and an unread pin file.
HOLD_CASES := tests/cases/hold_spares
hold-spares-test:
	@mkdir -p $(HOLD_SPARES_DIR)/test
	$(HOLD_SPARES_RUN) --lef $(CELL_LEFS) --def $(HOLD_CASES).def --pins $(HOLD_CASES)_pins.txt --out $(HOLD_SPARES_DIR)/test/pass.txt \
	  > $(HOLD_SPARES_DIR)/test/pass.log
	cmp $(HOLD_SPARES_DIR)/test/pass.txt $(HOLD_CASES)_pass.txt
	$(HOLD_SPARES_RUN) --lef $(CELL_LEFS) --def $(HOLD_CASES).def --pins $(HOLD_CASES)_setup.txt --out $(HOLD_SPARES_DIR)/test/setup.txt \
	  > $(HOLD_SPARES_DIR)/test/setup.log; test $$? -eq 1
	grep -q "^FAIL 1 pins whose padding passes the setup floor" $(HOLD_SPARES_DIR)/test/setup.log
	test ! -e $(HOLD_SPARES_DIR)/test/setup.txt
	$(HOLD_SPARES_RUN) --lef $(CELL_LEFS) --def $(HOLD_CASES).def --pins $(HOLD_CASES)_garbled.txt --out $(HOLD_SPARES_DIR)/test/garbled.txt \
	  > $(HOLD_SPARES_DIR)/test/garbled.log; test $$? -eq 2
	@echo "hold-spares-test: every case judged as it must be"
