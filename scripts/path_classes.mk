# PATH CLASSES
# Every endpoint with less than CLASS_SLACK_PS of setup at SS and of hold at
# FF, at the tile alone, at the top with the tile's views and flat, sorted
# into the design's path classes. The inputs are two sign-off runs' layouts
# and parasitics; the period is CLOCK_PERIOD_PS.

CLASS_DIR ?= $(BUILD)/path_classes
CLASS_TILE_RUN ?= $(BUILD)/signoff/banjul_tile_1300
CLASS_TOP_RUN ?= $(BUILD)/signoff/banjul_det_1300
CLASS_TILE_VIEWS ?= $(TILE_DIR)
CLASS_SLACK_PS ?= 30
CLASS_LEVELS := tile top flat

# $(call class_session,LEVEL,CORNER)
define class_session
CLASS_LEVEL=$(1) CLASS_CORNER=$(2) CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
  CLASS_SDC=constraints/$(if $(filter tile,$(1)),banjul_tile,banjul_det)_func.sdc CLASS_OUT=$(CLASS_DIR)/$(1)_$(2).txt \
  TOP_NETLIST=$(if $(filter tile,$(1)),$(CLASS_TILE_RUN),$(CLASS_TOP_RUN))/layout/final.v \
  TOP_SPEF=$(if $(filter tile,$(1)),$(CLASS_TILE_RUN),$(CLASS_TOP_RUN))/parasitics/$(2).spef \
  TILE_NETLIST=$(CLASS_TILE_RUN)/layout/final.v TILE_SPEF=$(CLASS_TILE_RUN)/parasitics/$(2).spef \
  TILE_LIB=$(CLASS_TILE_VIEWS)/banjul_tile_$(if $(filter SS,$(2)),ss,ff).lib \
  $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/$(1)_$(2).log 2>&1
endef

.PHONY: path-classes path-classes-test
path-classes:
	@mkdir -p $(CLASS_DIR)
	@for corner in SS FF; do \
	  for level in $(CLASS_LEVELS); do \
	    ( $(call class_session,$$level,$$corner) || echo "path classes: $$level $$corner failed" ) & \
	  done; \
	  wait; \
	done
	$(PYTHON) scripts/path_classes.py $(foreach level,$(CLASS_LEVELS),$(level)=$(CLASS_DIR)/$(level)_SS.txt $(level)=$(CLASS_DIR)/$(level)_FF.txt) \
	  > $(CLASS_DIR)/classes.txt
	@cat $(CLASS_DIR)/classes.txt

# The sorter must take a real list and refuse one without its header and one
# with a line that it cannot read.
path-classes-test:
	$(PYTHON) scripts/path_classes.py tile=tests/cases/path_classes_tile.txt > /dev/null
	$(PYTHON) scripts/path_classes.py tile=tests/cases/path_classes_headless.txt > /dev/null; test $$? -eq 2
	$(PYTHON) scripts/path_classes.py tile=tests/cases/path_classes_garbled.txt > /dev/null; test $$? -eq 2
