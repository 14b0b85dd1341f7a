# Wollongong-PDD implementation flow

ROOT := $(abspath ..)
BUILD := $(ROOT)/build
THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= python3

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder, which holds the ASAP7 platform)
endif

design_files = $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/$(1).json))
LANE_RTL ?= $(call design_files,pdd_lane)
TOP_RTL ?= $(call design_files,pdd_top)
COMMON := lib/setup.tcl lib/objects.tcl lib/checks.tcl

CHECKS_STRICT ?= 1

export FLOW_HOME THREADS CHECKS_STRICT

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all lane lane-synth lane-floorplan lane-global lane-place lane-abstract \
        top top-synth top-floorplan top-global top-place check images pictures clean

all: lane top

lane: lane-place lane-abstract
top: top-place

lane-synth: $(BUILD)/pdd_lane/synth.v
lane-floorplan: $(BUILD)/pdd_lane/floorplan.odb
lane-global: $(BUILD)/pdd_lane/global.odb
lane-place: $(BUILD)/pdd_lane/placed.odb
lane-abstract: $(BUILD)/pdd_lane/pdd_lane.lef $(foreach corner,SS TT FF,$(BUILD)/pdd_lane/pdd_lane_$(corner).lib)

top-synth: $(BUILD)/pdd_top/synth.v
top-floorplan: $(BUILD)/pdd_top/floorplan.odb
top-global: $(BUILD)/pdd_top/global.odb
top-place: $(BUILD)/pdd_top/placed.odb

# Synthesis
define synthesis
	@mkdir -p $(@D)
	@echo "== synthesis of $(1)"
	LEVEL=$(1) RTL_FILES="$(2)" $(YOSYS) -c lib/synth.tcl -l $(@D)/synth.log > /dev/null
	@test -f $(@D)/synth_first.txt || cp $(@D)/synth_stat.txt $(@D)/synth_first.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(@D)/synth_stat.txt
endef

$(BUILD)/pdd_lane/synth.v: lib/synth.tcl pdd_lane/setup.tcl $(LANE_RTL)
	$(call synthesis,pdd_lane,$(LANE_RTL))

$(BUILD)/pdd_top/synth.v: lib/synth.tcl pdd_top/setup.tcl $(TOP_RTL)
	$(call synthesis,pdd_top,$(TOP_RTL))

# Floorplan, power grid and pins
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v lib/floorplan.tcl $(COMMON) %/setup.tcl %/floorplan.tcl %/pins.tcl %/pdn.tcl %/func.sdc
	@echo "== floorplan of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/floorplan.log lib/floorplan.tcl > /dev/null

# Global placement and scan stitching
$(BUILD)/%/global.odb: $(BUILD)/%/floorplan.odb lib/global_place.tcl lib/scan.tcl
	@echo "== global placement of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/global.log lib/global_place.tcl > /dev/null

# Repair and detailed placement
$(BUILD)/%/placed.odb: $(BUILD)/%/global.odb lib/place.tcl %/func.sdc
	@echo "== placement of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/place.log lib/place.tcl > /dev/null
	@cat $(@D)/placed.json

# Lane views for the top
$(BUILD)/pdd_lane/pdd_lane.lef: $(BUILD)/pdd_lane/floorplan.odb lib/abstract.tcl
	LEVEL=pdd_lane STAGE=floorplan $(OPENROAD_RUN) -log $(@D)/abstract_lef.log lib/abstract.tcl > /dev/null

$(BUILD)/pdd_lane/pdd_lane_%.lib: $(BUILD)/pdd_lane/placed.odb lib/abstract.tcl
	LEVEL=pdd_lane STAGE=placed CORNER=$* $(OPENROAD_RUN) -log $(@D)/abstract_$*.log lib/abstract.tcl > /dev/null

$(BUILD)/pdd_top/floorplan.odb: $(BUILD)/pdd_lane/pdd_lane.lef
$(BUILD)/pdd_top/global.odb: $(BUILD)/pdd_lane/pdd_lane_SS.lib

# Pictures of the placement
images: $(BUILD)/pdd_lane/placed.png $(BUILD)/pdd_top/placed.png

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb lib/shapes.tcl lib/draw.py
	LEVEL=$* STAGE=placed $(OPENROAD_RUN) -log $(@D)/shapes.log lib/shapes.tcl > /dev/null
	$(PYTHON_EXE) lib/draw.py $(@D)/placed_shapes.txt $@

# Small pictures for the run records
pictures: $(BUILD)/pdd_lane/placed.png $(BUILD)/pdd_top/placed.png
	$(PYTHON_EXE) lib/draw.py $(BUILD)/pdd_lane/placed_shapes.txt $(ROOT)/runs/pdd_lane_placed.png 480 400
	$(PYTHON_EXE) lib/draw.py $(BUILD)/pdd_top/placed_shapes.txt $(ROOT)/runs/pdd_top_placed.png 480 400

# Floorplan and scan targets
check: $(BUILD)/pdd_lane/placed.odb $(BUILD)/pdd_top/placed.odb
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py pdd_lane $(BUILD)/pdd_lane/placed.odb
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py pdd_top $(BUILD)/pdd_top/placed.odb

clean:
	rm -rf $(BUILD)/pdd_lane $(BUILD)/pdd_top
