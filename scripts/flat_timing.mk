# FLAT TIMING
# Both levels as one design, from each level's final netlist and parasitics
# as a whole sign-off run left them, in one router session per corner and
# mode at CLOCK_PERIOD_PS. PNR_RUN, THREADS and BUILD come from
# tools/tools.mk.

PYTHON ?= python3
FLAT_DIR := $(BUILD)/flat_timing
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_TOP_RUN ?= $(BUILD)/signoff/banjul_det_1300
FLAT_TILE_RUN ?= $(BUILD)/signoff/banjul_tile_1300
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_RUN)/parasitics
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RUN)/layout/final.v
FLAT_TILE_PARASITICS ?= $(FLAT_TILE_RUN)/parasitics
FLAT_TIMEOUT_S ?= 1800

# rst_n reaches only the synchronizer, bounded by set_max_delay, and has no
# input delay.
FLAT_VERDICT := $(PYTHON) scripts/flat_timing.py --bounded-input rst_n

# $(call flat_session,CORNER,MODE,SDC,TOP_SPEF,REPORT_PREFIX) leaves
# PREFIX.rpt, PREFIX.log and PREFIX.status (the session's exit status).
define flat_session
rm -f $(5).rpt $(5).status; \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(4) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(1).spef FLAT_REPORT=$(5).rpt \
  timeout $(FLAT_TIMEOUT_S) $(PNR_RUN) scripts/flat_timing.tcl > $(5).log 2>&1; \
echo $$? > $(5).status
endef

.PHONY: flat-timing flat-timing-test flat-timing-cases

# The two corners of a mode run side by side, so at most two sessions at a
# time. make itself stops with 2 on any miss, so the verdict's own status
# (1 for a timing miss, 2 where it cannot judge) is kept in verdict.status.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: $$corner $$mode"; \
	    ( $(call flat_session,$$corner,$$mode,constraints/banjul_det_$$mode.sdc,$(FLAT_TOP_PARASITICS)/$$corner.spef,$(FLAT_DIR)/$${corner}_$$mode) ) & \
	  done; \
	  wait; \
	done
	@$(FLAT_VERDICT) $(addprefix --expect ,$(FLAT_SESSIONS)) $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS)) > $(FLAT_DIR)/verdict.txt; \
	  status=$$?; echo $$status > $(FLAT_DIR)/verdict.status; cat $(FLAT_DIR)/verdict.txt; exit $$status

# CASES
# The check must pass one real session and refuse a hold miss, an output
# without a delay, a truncated report, a garbled slack line, a tile copy
# without its parasitics, port budgets counted from a tile register, a
# session that timed out and one whose SPEF is missing (a real session that
# stops at once).
FLAT_CASES := tests/cases/flat_timing
flat-timing-test:
	@mkdir -p $(FLAT_DIR)/test
	$(FLAT_VERDICT) --expect FF_func $(FLAT_CASES)_pass
	$(FLAT_VERDICT) $(FLAT_CASES)_hold_miss > $(FLAT_DIR)/test/hold_miss.txt; test $$? -eq 1
	grep -q "^miss: flat-timing-ff-func-hold -" $(FLAT_DIR)/test/hold_miss.txt
	$(FLAT_VERDICT) $(FLAT_CASES)_unconstrained > $(FLAT_DIR)/test/unconstrained.txt; test $$? -eq 1
	grep -q "^miss: flat-timing-ff-func-constrained 1 output port missing set_output_delay" $(FLAT_DIR)/test/unconstrained.txt
	$(FLAT_VERDICT) $(FLAT_CASES)_truncated > $(FLAT_DIR)/test/truncated.txt; test $$? -eq 2
	$(FLAT_VERDICT) $(FLAT_CASES)_garbled > $(FLAT_DIR)/test/garbled.txt; test $$? -eq 2
	$(FLAT_VERDICT) $(FLAT_CASES)_tile_short > $(FLAT_DIR)/test/tile_short.txt; test $$? -eq 2
	$(FLAT_VERDICT) $(FLAT_CASES)_tile_reference > $(FLAT_DIR)/test/tile_reference.txt; test $$? -eq 2
	$(FLAT_VERDICT) $(FLAT_CASES)_timeout > $(FLAT_DIR)/test/timeout.txt; test $$? -eq 2
	$(FLAT_VERDICT) --expect FF_func --expect FF_shift $(FLAT_CASES)_pass > $(FLAT_DIR)/test/unexpected.txt; test $$? -eq 2
	$(call flat_session,FF,func,constraints/banjul_det_func.sdc,$(FLAT_CASES)_absent.spef,$(FLAT_DIR)/test/no_spef)
	grep -q "cannot read $(FLAT_CASES)_absent.spef" $(FLAT_DIR)/test/no_spef.log
	$(FLAT_VERDICT) $(FLAT_DIR)/test/no_spef > $(FLAT_DIR)/test/no_spef.txt; test $$? -eq 2
	@echo "flat-timing-test: every case judged as it must be"

# Writes the cases again from the current flat inputs: the passing and failing
# reports come from real FF sessions, the others are cut or edited from the
# passing one.
flat-timing-cases:
	@mkdir -p $(FLAT_DIR)/cases
	$(call flat_session,FF,func,constraints/banjul_det_func.sdc,$(FLAT_TOP_PARASITICS)/FF.spef,$(FLAT_CASES)_pass)
	$(call flat_session,FF,func,$(FLAT_CASES)_hold_miss.sdc,$(FLAT_TOP_PARASITICS)/FF.spef,$(FLAT_CASES)_hold_miss)
	$(call flat_session,FF,func,$(FLAT_CASES)_unconstrained.sdc,$(FLAT_TOP_PARASITICS)/FF.spef,$(FLAT_CASES)_unconstrained)
	mv $(FLAT_CASES)_pass.log $(FLAT_CASES)_hold_miss.log $(FLAT_CASES)_unconstrained.log $(FLAT_DIR)/cases/
	sed -n '1s/$$/, cut inside the setup paths by make flat-timing-cases/;1,/^=== hold_paths/p' $(FLAT_CASES)_pass.rpt \
	  | head -n -8 > $(FLAT_CASES)_truncated.rpt
	sed '1s/$$/, hold slack garbled by make flat-timing-cases/;s/^hold worst slack min .*/hold worst slack min --/' \
	  $(FLAT_CASES)_pass.rpt > $(FLAT_CASES)_garbled.rpt
	sed '1s/$$/, one tile copy taken off the parasitics by make flat-timing-cases/;/^=== parasitics/,/^=== reference/{/g_lane\[7\]/d}' \
	  $(FLAT_CASES)_pass.rpt > $(FLAT_CASES)_tile_short.rpt
	sed '1s/$$/, reference pin moved into a tile by make flat-timing-cases/;s/^reference_pin .*/reference_pin g_lane[0].u_tile\/step[0]$$_DFF_P_\/CLK/' \
	  $(FLAT_CASES)_pass.rpt > $(FLAT_CASES)_tile_reference.rpt
	for case in truncated garbled tile_short tile_reference; do echo 0 > $(FLAT_CASES)_$$case.status; done
	echo 124 > $(FLAT_CASES)_timeout.status
