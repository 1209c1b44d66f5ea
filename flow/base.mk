# BASE LAYOUT
# A metal-only change patches the released layout, so make base builds the
# release again from its own commit, taken out of git into $(BUILD)/base/src,
# with that commit's make targets. The copy's build link points at $(BASE_DIR).
#   BASE_COMMIT    the release
#   BASE_DIR       its build folder
#   BASE_TILE_DIR  banjul_tile: final.def .v .gds, 5_3_eco.odb, the LEF and Liberty at SS, TT and FF
#   BASE_TOP_DIR   banjul_det: final.odb .def .v .gds, 5_3_eco.odb
#   BASE_DONE      written once the build has ended well, to depend on
# Its stamp holds the commit, the make command and the tools' versions, and
# nothing else redoes the build.

BASE_COMMIT ?= ceb72e2c48b79d9f581398f4381d82657a5300dc
BASE_ROOT := $(BUILD)/base
BASE_SRC := $(BASE_ROOT)/src
BASE_DIR := $(BASE_ROOT)/build
BASE_TILE_DIR := $(BASE_DIR)/banjul_tile
BASE_TOP_DIR := $(BASE_DIR)/banjul_det
BASE_DONE := $(BASE_ROOT)/done
BASE_RECORD := runs/base_layout.sha256

# Results repeat only at a fixed thread count, and the release was built at 4.
BASE_THREADS := 4
BASE_TARGETS := tile-layout top-layout
BASE_ARGUMENTS := THREADS=$(BASE_THREADS) BUILD=build $(BASE_TARGETS)

# The release's make must not see this make's flags or command-line
# variables (NUM_TILES, LEVEL and the like), which make exports to its
# recipes. Naming $(MAKE) through a variable also keeps make -n from
# running the build.
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u BUILD -u THREADS \
  $(strip $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),-u $(variable)))) \
  $(MAKE) -C $(BASE_SRC) $(BASE_ARGUMENTS)

BASE_COMMIT_ID = $(shell git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}')

.PHONY: base base-check base-record base-check-test

base: $(BASE_DONE)

$(STAMP_DIR)/base: FORCE
	@test -n "$(BASE_COMMIT_ID)" || { echo "base: no commit $(BASE_COMMIT) in this repository"; exit 1; }
	@$(STAMP) $@ --setting "commit $(BASE_COMMIT_ID)" --setting "make $(BASE_ARGUMENTS)" \
	  --setting "$(TOOL_VERSIONS)"

$(BASE_DONE): $(STAMP_DIR)/base
	@rm -f $@ && rm -rf $(BASE_SRC).new && mkdir -p $(BASE_SRC).new $(BASE_DIR)
	git archive --format=tar --output=$(BASE_ROOT)/src.tar $(BASE_COMMIT_ID)
	tar -xf $(BASE_ROOT)/src.tar -C $(BASE_SRC).new && rm $(BASE_ROOT)/src.tar
	@rm -rf $(BASE_SRC) && mv $(BASE_SRC).new $(BASE_SRC)
	ln -sfn ../build $(BASE_SRC)/build
	@start=$$(date +%s); \
	  $(BASE_MAKE) > $(BASE_ROOT)/make.log 2>&1 || { tail -30 $(BASE_ROOT)/make.log; exit 1; }; \
	  echo "base: $(BASE_TARGETS) of $(BASE_COMMIT_ID) in $$(($$(date +%s) - start)) s" | tee $(BASE_ROOT)/time.txt
	@echo $(BASE_COMMIT_ID) > $@

# RECORD
# runs/base_layout.sha256 holds the digests of the files below as the
# release's own build wrote them (release 2.0: make-signoff-18, by
# scripts/base_digest.py write), or as make base-record writes them from an
# accepted base build.
BASE_DIGEST = $(PYTHON) scripts/base_digest.py
# The ECO stage reads the tile's 5_3_eco.odb and the top's final.odb, so
# those are held too.
BASE_FILES := $(addprefix banjul_tile/,final.def final.v final.gds banjul_tile.lef banjul_tile_ss.lib banjul_tile_tt.lib \
  banjul_tile_ff.lib 5_3_eco.odb) $(addprefix banjul_det/,final.def final.v final.gds final.odb)
BASE_NOTE := Each file was the same byte for byte in the release build of run make-signoff-18 and in the base build \
  of run base-2-0 at 4 threads, so none is left out.

base-check: $(BASE_DONE)
	$(BASE_DIGEST) check --dir $(BASE_DIR) --record $(BASE_RECORD)

base-record: $(BASE_DONE)
	$(BASE_DIGEST) write --dir $(BASE_DIR) --out $(BASE_RECORD) --source "make base-record, commit $(BASE_COMMIT_ID)" \
	  --note "$(BASE_NOTE)" $(BASE_FILES)

# The comparison must pass the committed copy of a small layout, refuse a
# record with one digest changed and the copy with one byte changed, and
# fail on a file that is not there and on a line that it cannot read.
BASE_CASES := tests/cases/base_digest
BASE_CASE_COPY := $(BUILD)/base_check_cases
base-check-test:
	@rm -rf $(BASE_CASE_COPY) && mkdir -p $(BASE_CASE_COPY)
	$(BASE_DIGEST) check --dir $(BASE_CASES)/layout --record $(BASE_CASES)/record_good.sha256
	$(BASE_DIGEST) check --dir $(BASE_CASES)/layout --record $(BASE_CASES)/record_changed.sha256 \
	  > $(BASE_CASE_COPY)/changed.log; test $$? -eq 1
	grep '^FAIL banjul_tile/banjul_tile.lef differs from the record' $(BASE_CASE_COPY)/changed.log
	cp -r $(BASE_CASES)/layout $(BASE_CASE_COPY)/layout
	printf 'X' | dd of=$(BASE_CASE_COPY)/layout/banjul_tile/final.def bs=1 seek=100 conv=notrunc status=none
	$(BASE_DIGEST) check --dir $(BASE_CASE_COPY)/layout --record $(BASE_CASES)/record_good.sha256 \
	  > $(BASE_CASE_COPY)/byte.log; test $$? -eq 1
	grep '^FAIL banjul_tile/final.def differs from the record' $(BASE_CASE_COPY)/byte.log
	$(BASE_DIGEST) check --dir $(BASE_CASES)/layout --record $(BASE_CASES)/record_missing.sha256 \
	  > $(BASE_CASE_COPY)/missing.log; test $$? -eq 2
	grep '^FAIL the comparison could not run: 1 recorded files not in' $(BASE_CASE_COPY)/missing.log
	$(BASE_DIGEST) check --dir $(BASE_CASES)/layout --record $(BASE_CASES)/record_garbled.sha256 \
	  > $(BASE_CASE_COPY)/garbled.log; test $$? -eq 2
	grep '^FAIL the comparison could not run: .* line 3: unparsed line' $(BASE_CASE_COPY)/garbled.log

# BASE LAYERS TEST
# The metal-only ECO stage's comparison of the base layers must refuse the
# tile's database once one cell has moved by one site.
ECO_MOVED_DATABASE ?= $(TILE_DIR)/5_3_eco.odb
ECO_MOVED_LOG := $(BUILD)/eco_moved_test.log
.PHONY: eco-moved-test
eco-moved-test: $(ECO_MOVED_DATABASE)
	$(LAYOUT_ENV) BASE_LAYERS_DATABASE=$< $(PNR_RUN) flow/base_layers_test.tcl > $(ECO_MOVED_LOG) 2>&1; \
	  test $$? -ne 0 || { cat $(ECO_MOVED_LOG); echo "FAIL the moved cell was not refused"; exit 1; }
	@grep -q '^base layers: [0-9]* instances unchanged' $(ECO_MOVED_LOG) \
	  || { cat $(ECO_MOVED_LOG); echo "FAIL the database as read was not passed"; exit 1; }
	@grep -o 'metal eco: 1 instances changed, such as .*' $(ECO_MOVED_LOG) \
	  || { cat $(ECO_MOVED_LOG); echo "FAIL the stage ended without the refusal"; exit 1; }

# MASK LAYERS
# A report for the mask order: layer by layer, what the patched GDS of a
# level redraws against the base. Not a check, so it ends well whatever differs.
GDS_PYTHON ?= $(PYTHON_EXE)
BASE_GDS ?= $(if $(filter top,$(LEVEL)),$(BASE_TOP_DIR),$(BASE_TILE_DIR))/final.gds
ECO_GDS ?= $(BUILD)/eco_$(LEVEL)/final.gds
.PHONY: gds-layers
gds-layers:
	@test "$(LEVEL)" = tile || test "$(LEVEL)" = top || { echo "LEVEL must be tile or top, not $(LEVEL)"; exit 1; }
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE_GDS) $(ECO_GDS) --top $(if $(filter top,$(LEVEL)),banjul_det,banjul_tile) \
	  --threads $(THREADS) > $(BUILD)/gds_layers_$(LEVEL).txt || { cat $(BUILD)/gds_layers_$(LEVEL).txt; exit 1; }
	@tail -3 $(BUILD)/gds_layers_$(LEVEL).txt
