# LOOP NOTE
# The worst path from each ACS array's metric registers back to them, in the
# routed tile at SS with the sign-off command's own extraction, at
# CLOCK_PERIOD_PS. PNR_RUN, THREADS and BUILD come from tools/tools.mk,
# LAYOUT_ENV from flow/layout.mk.

PYTHON ?= python3
LOOP_NOTE_DIR := $(BUILD)/loop_note
LOOP_NOTE_DB ?= $(SIGNED_TILE)/5_3_eco.odb
LOOP_NOTE_SPEF ?= $(BUILD)/signoff/banjul_tile_1300/parasitics/SS.spef
LOOP_NOTE_RUN ?= make-signoff

# $(call loop_note_session,DATABASE,SPEF,PREFIX) leaves PREFIX.rpt and PREFIX.log.
define loop_note_session
rm -f $(3).rpt; \
$(LAYOUT_ENV) $(SIGNED_ENV) LOOP_NOTE_DB=$(1) LOOP_NOTE_SPEF=$(2) LOOP_NOTE_REPORT=$(3).rpt \
  $(PNR_RUN) scripts/loop_note.tcl > $(3).log 2>&1
endef

.PHONY: loop-note loop-note-test loop-note-cases

# The tables go to loop_note.rst, the two for the note also to summary.rst.
loop-note:
	@mkdir -p $(LOOP_NOTE_DIR)
	@rm -f $(LOOP_NOTE_DIR)/loop_note.rst $(LOOP_NOTE_DIR)/summary.rst
	@start=$$(date +%s); \
	$(call loop_note_session,$(LOOP_NOTE_DB),$(LOOP_NOTE_SPEF),$(LOOP_NOTE_DIR)/loop_note) \
	  || { tail -5 $(LOOP_NOTE_DIR)/loop_note.log; exit 1; }; \
	$(PYTHON) scripts/loop_note.py $(LOOP_NOTE_DIR)/loop_note.rpt --run $(LOOP_NOTE_RUN) \
	  --summary $(LOOP_NOTE_DIR)/summary.rst > $(LOOP_NOTE_DIR)/loop_note.rst.new || exit 2; \
	mv $(LOOP_NOTE_DIR)/loop_note.rst.new $(LOOP_NOTE_DIR)/loop_note.rst; \
	cat $(LOOP_NOTE_DIR)/summary.rst; \
	echo "loop-note: $(LOOP_NOTE_DIR)/loop_note.rst in $$(($$(date +%s) - start)) s"

# CASES
# A session without its SPEF must stop at once. The formatter must refuse
# copies of a real report that name a missing SPEF, are cut short, hold a
# garbled time, have no path for one array, have a net without parasitics,
# step from one cell's output to another cell's output with no input between
# (one cell's output to its own other output is a full adder's arc) or end a
# path in another array.
LOOP_NOTE_CASE := tests/cases/loop_note_run.rpt
LOOP_NOTE_EDIT_no_spef := s|^spef .*|spef tests/cases/loop_note_absent.spef|
LOOP_NOTE_EDIT_truncated := 300q
LOOP_NOTE_EDIT_garbled := 0,/ data arrival time$$/s/[0-9.]*   data arrival time$$/x.xxx   data arrival time/
LOOP_NOTE_EDIT_no_path := /^=== path u_acquisition_acs$$/,/^=== nets u_acquisition_acs$$/{/^===/!d};/^=== path u_acquisition_acs$$/a No paths found.
LOOP_NOTE_EDIT_unannotated := 0,/ yes$$/s/ yes$$/ no/
LOOP_NOTE_EDIT_cell_jump := s|^\(     1    0.654   22.592  665.025 v \)_45439_/SN|\1_45440_/SN|
LOOP_NOTE_EDIT_foreign_end := 0,/^Endpoint: u_backward_acs/s/^Endpoint: u_backward_acs/Endpoint: u_forward_acs/

# $(call loop_note_case,CASE,MESSAGE)
define loop_note_case
	@sed '$(LOOP_NOTE_EDIT_$(1))' $(LOOP_NOTE_CASE) > $(LOOP_NOTE_DIR)/test/$(1).rpt
	@$(PYTHON) scripts/loop_note.py --run test $(LOOP_NOTE_DIR)/test/$(1).rpt > /dev/null 2> $(LOOP_NOTE_DIR)/test/$(1).txt; \
	  status=$$?; if [ $$status -ne 2 ] || ! grep -q "$(2)" $(LOOP_NOTE_DIR)/test/$(1).txt; then \
	  cat $(LOOP_NOTE_DIR)/test/$(1).txt; echo "FAIL loop_note $(1) ended with $$status"; exit 1; fi
	@echo "PASS loop_note $(1): $$(cat $(LOOP_NOTE_DIR)/test/$(1).txt)"
endef

loop-note-test:
	@mkdir -p $(LOOP_NOTE_DIR)/test
	@$(call loop_note_session,$(LOOP_NOTE_DB),tests/cases/loop_note_absent.spef,$(LOOP_NOTE_DIR)/test/session); \
	  status=$$?; if [ $$status -eq 0 ] || [ -e $(LOOP_NOTE_DIR)/test/session.rpt ] \
	  || ! grep -q "cannot read tests/cases/loop_note_absent.spef" $(LOOP_NOTE_DIR)/test/session.log; then \
	  tail -5 $(LOOP_NOTE_DIR)/test/session.log; echo "FAIL loop_note session ended with $$status"; exit 1; fi
	@echo "PASS loop_note session: $$(grep -m1 'cannot read' $(LOOP_NOTE_DIR)/test/session.log)"
	$(call loop_note_case,no_spef,cannot read tests/cases/loop_note_absent.spef)
	$(call loop_note_case,truncated,truncated)
	$(call loop_note_case,garbled,cannot read '.*x.xxx   data arrival time')
	$(call loop_note_case,no_path,path u_acquisition_acs: no path found)
	$(call loop_note_case,unannotated,has no parasitics)
	$(call loop_note_case,cell_jump,_45440_/SN (FAx1_ASAP7_75t_L).* out of order)
	$(call loop_note_case,foreign_end,is not a metric register of u_backward_acs)

# Copies the report of the last run into the cases.
loop-note-cases: $(LOOP_NOTE_DIR)/loop_note.rpt
	sed '1s/$$/, copied by make loop-note-cases/' $< > $(LOOP_NOTE_CASE)
