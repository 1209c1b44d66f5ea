# SRAM HOLD CHECK
# The flow's last hold at FF at each SRAM input, from the top's SRAM hold
# stage, against sign-off's own at the same pins, read from the timing facts
# that a run of the 1300 MHz grade writes for every end. Both must have
# timed the same DEF. BUILD comes from tools/tools.mk, TOP_DIR from
# flow/layout.mk.

PYTHON ?= python3
SRAM_HOLD_DIR := $(BUILD)/sram_hold_check
SRAM_HOLD_REPORT ?= $(TOP_DIR)/reports/5_4_sram_hold.txt
SRAM_HOLD_SIGNOFF_RUN ?= $(BUILD)/signoff/banjul_det_1300
SRAM_HOLD_CHECK = $(PYTHON) scripts/sram_hold_check.py --settings flow/settings/top.tcl

.PHONY: sram-hold-check sram-hold-check-test

# make stops with 2 on any miss, so the check's own status (1 for a miss, 2
# where it cannot judge) is kept in verdict.status.
sram-hold-check:
	@mkdir -p $(SRAM_HOLD_DIR)
	@$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_REPORT) --signoff $(SRAM_HOLD_SIGNOFF_RUN) > $(SRAM_HOLD_DIR)/verdict.txt; \
	  status=$$?; echo $$status > $(SRAM_HOLD_DIR)/verdict.status; cat $(SRAM_HOLD_DIR)/verdict.txt; exit $$status

# CASES
# The check must pass agreeing figures, refuse a gap over the agreement and
# an input under the target, and fail where it cannot judge: a garbled line
# on either side, another layout, an input missing on either side, and a
# missing file.
SRAM_HOLD_CASES := tests/cases/sram_hold_check
sram-hold-check-test:
	@mkdir -p $(SRAM_HOLD_DIR)/test
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_pass.txt --signoff $(SRAM_HOLD_CASES)/run_pass
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_differ.txt --signoff $(SRAM_HOLD_CASES)/run_pass \
	  > $(SRAM_HOLD_DIR)/test/differ.txt; test $$? -eq 1
	grep -q '^miss: g_lane\[1\].u_sample_ram.u_macro/ce_in flow +6.85 ps, sign-off +5.28 ps, +1.57 ps apart' \
	  $(SRAM_HOLD_DIR)/test/differ.txt
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_under.txt --signoff $(SRAM_HOLD_CASES)/run_under \
	  > $(SRAM_HOLD_DIR)/test/under.txt; test $$? -eq 1
	grep -q '^miss: g_lane\[1\].g_alpha\[1\].u_alpha_ram.u_macro/addr_in\[3\] sign-off func +2.61 ps, under +3.0' \
	  $(SRAM_HOLD_DIR)/test/under.txt
	! grep -q 'apart' $(SRAM_HOLD_DIR)/test/under.txt
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_garbled.txt --signoff $(SRAM_HOLD_CASES)/run_pass \
	  > $(SRAM_HOLD_DIR)/test/garbled.txt; test $$? -eq 2
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_pass.txt --signoff $(SRAM_HOLD_CASES)/run_garbled \
	  > $(SRAM_HOLD_DIR)/test/run_garbled.txt; test $$? -eq 2
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_other_def.txt --signoff $(SRAM_HOLD_CASES)/run_pass \
	  > $(SRAM_HOLD_DIR)/test/other_def.txt; test $$? -eq 2
	grep -q "^ERROR sign-off's run judged another layout" $(SRAM_HOLD_DIR)/test/other_def.txt
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_pass.txt --signoff $(SRAM_HOLD_CASES)/run_short \
	  > $(SRAM_HOLD_DIR)/test/run_short.txt; test $$? -eq 2
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_short.txt --signoff $(SRAM_HOLD_CASES)/run_pass \
	  > $(SRAM_HOLD_DIR)/test/flow_short.txt; test $$? -eq 2
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_absent.txt --signoff $(SRAM_HOLD_CASES)/run_pass \
	  > $(SRAM_HOLD_DIR)/test/absent.txt; test $$? -eq 2
	$(SRAM_HOLD_CHECK) --flow $(SRAM_HOLD_CASES)/flow_pass.txt --signoff $(SRAM_HOLD_CASES)/run_absent \
	  > $(SRAM_HOLD_DIR)/test/run_absent.txt; test $$? -eq 2
	@echo "sram-hold-check-test: every case judged as it must be"
