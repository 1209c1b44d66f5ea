# IR SPLIT
# The top's worst static drop on each rail, split by layer, via and macro pin,
# from the IR check of a sign-off run of the top. PNR_RUN, THREADS and BUILD
# come from tools/tools.mk, LAYOUT_ENV and SIGNED_TOP from flow/layout.mk.

PYTHON ?= python3
IR_SPLIT_DIR := $(BUILD)/ir_split
IR_SPLIT_SIGNOFF ?= $(BUILD)/signoff/banjul_det
IR_SPLIT_DB ?= $(SIGNED_TOP)/final.odb
IR_SPLIT_NETS ?= VDD VSS
IR_SPLIT_VARIANTS ?= --landing M5=0.192 --landing M5=0 --scale M5_pin=0.5 --scale M7,V7,M8,V8,M9=0.5

# $(call ir_split_session,SETTINGS,NET,DECK,LOG)
define ir_split_session
$(LAYOUT_ENV) IR_SPLIT_DB=$(IR_SPLIT_DB) IR_SPLIT_SETTINGS=$(1) IR_SPLIT_NET=$(2) IR_SPLIT_DECK=$(3) \
  $(PNR_RUN) scripts/ir_split.tcl > $(4) 2>&1
endef

.PHONY: ir-split ir-split-test

ir-split:
	@mkdir -p $(IR_SPLIT_DIR)
	@for net in $(IR_SPLIT_NETS); do \
	  rm -f $(IR_SPLIT_DIR)/$$net.sp $(IR_SPLIT_DIR)/$$net.split.txt; \
	  $(call ir_split_session,$(IR_SPLIT_SIGNOFF)/ir/$$net.tcl,$$net,$(IR_SPLIT_DIR)/$$net.sp,$(IR_SPLIT_DIR)/$$net.deck.log) \
	    || { tail -5 $(IR_SPLIT_DIR)/$$net.deck.log; exit 1; }; \
	  $(PYTHON) scripts/ir_split.py --ir $(IR_SPLIT_SIGNOFF)/ir --deck $(IR_SPLIT_DIR)/$$net.sp --net $$net \
	    --work $(IR_SPLIT_DIR)/work $(IR_SPLIT_VARIANTS) > $(IR_SPLIT_DIR)/$$net.split.new || exit 2; \
	  mv $(IR_SPLIT_DIR)/$$net.split.new $(IR_SPLIT_DIR)/$$net.split.txt; \
	  cat $(IR_SPLIT_DIR)/$$net.split.txt; \
	done

# CASES
# One macro pin behind an M6 strap, whose split is known by hand: 3 mA
# through 1 ohm of M6, 2 ohm of V5 and 1 um of pin at 1 ohm/um, the last
# half um of it 1.5 mV in the current file. The same case without its
# current file and with a line of the deck garbled must be refused, and so
# must a session without the sign-off's settings.
IR_SPLIT_CASE := tests/cases/ir_split
IR_SPLIT_TEST := $(IR_SPLIT_DIR)/test

# $(call ir_split_refused,NAME,MESSAGE)
define ir_split_refused
	@$(PYTHON) scripts/ir_split.py --ir $(IR_SPLIT_TEST)/$(1)/ir --deck $(IR_SPLIT_TEST)/$(1)/VDD.sp --net VDD \
	  --work $(IR_SPLIT_TEST)/$(1)/work > /dev/null 2> $(IR_SPLIT_TEST)/$(1).txt; \
	  status=$$?; if [ $$status -ne 2 ] || ! grep -q "$(2)" $(IR_SPLIT_TEST)/$(1).txt; then \
	  cat $(IR_SPLIT_TEST)/$(1).txt; echo "FAIL ir_split $(1) ended with $$status"; exit 1; fi
	@echo "PASS ir_split $(1): $$(cat $(IR_SPLIT_TEST)/$(1).txt)"
endef

ir-split-test:
	@rm -rf $(IR_SPLIT_TEST) && mkdir -p $(IR_SPLIT_TEST)
	@$(PYTHON) scripts/ir_split.py --ir $(IR_SPLIT_CASE)/ir --deck $(IR_SPLIT_CASE)/VDD.sp --net VDD \
	  --work $(IR_SPLIT_TEST)/known --landing M5=0.5 --scale V5=0.5 --scale M5_pin=0.5 > $(IR_SPLIT_TEST)/known.txt 2>&1 \
	  || { cat $(IR_SPLIT_TEST)/known.txt; echo "FAIL ir_split known"; exit 1; }
	@for line in '^  M6          3.000' '^  V5          6.000' '^  M5 pin      3.000' '^  total      12.003' \
	  'at 1.000 ohm/um: 1.500 to 1.500 mV' '3.000 mA over 0.500 um' 'sinks 0.5 um from their landing: u_macro 10.503 mV' \
	  'V5 resistance times 0.5: u_macro 9.003 mV' 'M5 pin resistance times 0.5: u_macro 10.503 mV'; do \
	  grep -q "$$line" $(IR_SPLIT_TEST)/known.txt || { cat $(IR_SPLIT_TEST)/known.txt; echo "FAIL ir_split known: no '$$line'"; exit 1; }; \
	done
	@echo "PASS ir_split known: $$(grep -c . $(IR_SPLIT_TEST)/known.txt) lines as worked by hand"
	@cp -r $(IR_SPLIT_CASE) $(IR_SPLIT_TEST)/no_current && rm $(IR_SPLIT_TEST)/no_current/ir/VDD.current.csv
	$(call ir_split_refused,no_current,cannot read $(IR_SPLIT_TEST)/no_current/ir/VDD.current.csv)
	@cp -r $(IR_SPLIT_CASE) $(IR_SPLIT_TEST)/garbled && sed -i 's/^R2 .*/R2 Node_M5_1000_1000 Node_M5_1000_2000 1.0/' $(IR_SPLIT_TEST)/garbled/VDD.sp
	$(call ir_split_refused,garbled,VDD.sp:4: cannot read 'R2 )
	@$(call ir_split_session,$(IR_SPLIT_TEST)/absent/VDD.tcl,VDD,$(IR_SPLIT_TEST)/session.sp,$(IR_SPLIT_TEST)/session.log); \
	  status=$$?; if [ $$status -eq 0 ] || [ -e $(IR_SPLIT_TEST)/session.sp ] \
	  || ! grep -q "cannot read $(IR_SPLIT_TEST)/absent/VDD.tcl" $(IR_SPLIT_TEST)/session.log; then \
	  tail -5 $(IR_SPLIT_TEST)/session.log; echo "FAIL ir_split session ended with $$status"; exit 1; fi
	@echo "PASS ir_split session: $$(grep -m1 'cannot read' $(IR_SPLIT_TEST)/session.log)"
