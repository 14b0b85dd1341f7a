# Wollongong-PDD implementation flow

ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build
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
PLACE_TIMING_DRIVEN ?= 1
LANE_VIEW_MARGINS ?= 1

export FLOW_HOME THREADS CHECKS_STRICT PLACE_TIMING_DRIVEN LANE_VIEW_MARGINS BUILD

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all lane lane-synth lane-floorplan lane-global lane-place lane-cts lane-route lane-final lane-abstract \
        top top-synth top-floorplan top-global top-place top-cts top-route top-final check images pictures routed-pictures congestion-picture skew clean

all: lane top

# Keep every stage's database, so that a run can restart from the stage that changed
.SECONDARY:

lane: lane-final lane-abstract
top: top-final

lane-synth: $(BUILD)/pdd_lane/synth.v
lane-floorplan: $(BUILD)/pdd_lane/floorplan.odb
lane-global: $(BUILD)/pdd_lane/global.odb
lane-place: $(BUILD)/pdd_lane/placed.odb
lane-abstract: $(BUILD)/pdd_lane/pdd_lane.lef $(foreach corner,SS TT FF,$(BUILD)/pdd_lane/pdd_lane_$(corner).lib)

top-synth: $(BUILD)/pdd_top/synth.v
top-floorplan: $(BUILD)/pdd_top/floorplan.odb
top-global: $(BUILD)/pdd_top/global.odb
top-place: $(BUILD)/pdd_top/placed.odb

lane-cts: $(BUILD)/pdd_lane/cts.odb
top-cts: $(BUILD)/pdd_top/cts.odb
lane-route: $(BUILD)/pdd_lane/routed.odb
top-route: $(BUILD)/pdd_top/routed.odb
lane-final: $(BUILD)/pdd_lane/final.gds
top-final: $(BUILD)/pdd_top/final.gds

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
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/floorplan.log lib/floorplan.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

# Global placement and scan stitching
$(BUILD)/%/global.odb: $(BUILD)/%/floorplan.odb lib/global_place.tcl lib/scan.tcl
	@echo "== global placement of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/global.log lib/global_place.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

# Repair and detailed placement
$(BUILD)/%/placed.odb: $(BUILD)/%/global.odb lib/place.tcl %/func.sdc
	@echo "== placement of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/place.log lib/place.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $(@D)/placed.json

# Clock tree, with setup and hold repair
$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb lib/cts.tcl %/clock.tcl %/func.sdc
	@echo "== clock tree of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/cts.log lib/cts.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

# Global routing, with slew and load repair
$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb lib/global_route.tcl %/route.tcl
	@echo "== global routing of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/global_route.log lib/global_route.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $(@D)/grt.json

# Detailed routing
$(BUILD)/%/routed.odb: $(BUILD)/%/grt.odb lib/detail_route.tcl
	@echo "== detailed routing of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/detail_route.log lib/detail_route.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

# Repair at both corners on the routed database
# A repair whose detailed route left violations ends with exit code 3, its nets at the violations without wires
# (lib/eco.tcl); it is routed on in a fresh session.
$(BUILD)/%/eco.odb: $(BUILD)/%/routed.odb lib/eco.tcl %/route.tcl
	@echo "== post-route repair of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/eco.log lib/eco.tcl > $@.out 2>&1; status=$$?; \
	if [ $$status -eq 3 ]; then \
	  LEVEL=$* ECO_RESUME=1 $(OPENROAD_RUN) -log $(@D)/eco_resume.log lib/eco.tcl >> $@.out 2>&1; status=$$?; \
	fi; \
	[ $$status -eq 0 ] || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $(@D)/eco.json

# Run a touch-up round: $(1) is its environment, $(2) its log's name. A round that ends with exit code 3 stopped its
# detailed route on a pin without an access point and saved its database (lib/touchup_route.tcl); it is routed on in
# a fresh session.
touchup_round = $(1) $(OPENROAD_RUN) -log $(@D)/$(2).log lib/touchup.tcl > $@.out 2>&1; status=$$?; \
  if [ $$status -eq 3 ]; then \
    $(1) TOUCHUP_RESUME=1 $(OPENROAD_RUN) -log $(@D)/$(2)_resume.log lib/touchup.tcl >> $@.out 2>&1; status=$$?; \
  fi; \
  [ $$status -eq 0 ] || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

# Touch-up repair on the routed wires, routing again only the nets that it changes
$(BUILD)/%/touchup.odb: $(BUILD)/%/eco.odb lib/touchup.tcl lib/touchup_repair.tcl lib/touchup_route.tcl lib/repair.tcl %/route.tcl
	@echo "== touch-up repair of $*"
	$(call touchup_round,LEVEL=$*,touchup)
	@cat $(@D)/touchup.json

# A second touch-up round on the first round's wires
# The top's first round left 3 hold endpoints at -9.2 ps and 12 pins over the transition limit, from its own clock
# buffers and the post-route repair's hold buffers, which only its fresh wires showed.
$(BUILD)/%/touchup2.odb: $(BUILD)/%/touchup.odb lib/touchup.tcl lib/touchup_repair.tcl lib/touchup_route.tcl lib/repair.tcl %/route.tcl
	@echo "== second touch-up of $*"
	$(call touchup_round,LEVEL=$* TOUCHUP_FROM=touchup TOUCHUP_TO=touchup2,touchup2)
	@cat $(@D)/touchup2.json
# The lane's first round on its split clock tree ended at -2.9 ps of setup, from -37.2 ps, once its changed nets were
# routed again.
# A closing round that runs only where the second round's routed wires fail setup, hold or a limit
# The top's second round of 8fa718b read hold +5.1 ps before its route and -6.0 ps after it.
$(BUILD)/%/touchup3.odb: $(BUILD)/%/touchup2.odb lib/touchup.tcl lib/touchup_repair.tcl lib/touchup_route.tcl lib/repair.tcl %/route.tcl
	@echo "== closing touch-up of $*"
	$(call touchup_round,LEVEL=$* TOUCHUP_FROM=touchup2 TOUCHUP_TO=touchup3 TOUCHUP_ONLY_IF_FAILING=1,touchup3)
	@cat $(@D)/touchup3.json
$(BUILD)/pdd_top/final.odb: $(BUILD)/pdd_top/touchup3.odb
$(BUILD)/pdd_lane/final.odb: $(BUILD)/pdd_lane/touchup3.odb
$(BUILD)/pdd_top/final.odb $(BUILD)/pdd_lane/final.odb: export FINAL_FROM = touchup3

# Fill, netlist, DEF and parasitics
$(BUILD)/%/final.odb: $(BUILD)/%/touchup.odb lib/final.tcl lib/views.tcl %/route.tcl
	@echo "== fill and parasitics of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/final.log lib/final.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $(@D)/final.json

# GDS, merged with the cells' layouts and the lane's
KLAYOUT ?= klayout
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef
# The memories are abstracts whose layouts are empty.
export GDS_ALLOW_EMPTY := fakeram.*

$(BUILD)/%/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(if $(filter pdd_top,$*),$(BUILD)/pdd_lane/pdd_lane.lef) --reference-dir $(@D)

$(BUILD)/pdd_lane/final.gds: $(BUILD)/pdd_lane/final.odb $(BUILD)/pdd_lane/klayout.lyt
$(BUILD)/pdd_top/final.gds: $(BUILD)/pdd_top/final.odb $(BUILD)/pdd_top/klayout.lyt $(BUILD)/pdd_lane/final.gds

$(BUILD)/%/final.gds:
	@echo "== GDS of $*"
	$(KLAYOUT) -zz -rd design_name=$* -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS) $(if $(filter pdd_top,$*),$(BUILD)/pdd_lane/final.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; rm -f $@; false)

# Lane views for the top
# The physical abstract comes from the floorplan, whose pins and supply straps are final; the timing views come from
# the latest stage that LANE_VIEW_STAGE names, each corner in a session of its own, with the lane's derates folded
# into the check arcs and an early copy of each clock-to-output arc.
LANE_VIEW_STAGE ?= final
$(BUILD)/pdd_lane/pdd_lane.lef: $(BUILD)/pdd_lane/floorplan.odb lib/abstract.tcl
	LEVEL=pdd_lane STAGE=floorplan $(OPENROAD_RUN) -log $(@D)/abstract_lef.log lib/abstract.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

$(BUILD)/pdd_lane/pdd_lane_%.lib: $(BUILD)/pdd_lane/$(LANE_VIEW_STAGE).odb lib/abstract.tcl pdd_lane/func.sdc
	LEVEL=pdd_lane STAGE=$(LANE_VIEW_STAGE) CORNER=$* $(OPENROAD_RUN) -log $(@D)/abstract_$*.log lib/abstract.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

$(BUILD)/pdd_top/floorplan.odb: $(BUILD)/pdd_lane/pdd_lane.lef
# The top's constraint check at global placement times the paths at the lane's pins by its view, so placement without
# timing reads one too. CI writes it from its own untimed lane (LANE_VIEW_STAGE=global LANE_VIEW_MARGINS=0).
$(BUILD)/pdd_top/global.odb: $(BUILD)/pdd_lane/pdd_lane_SS.lib
$(BUILD)/pdd_top/cts.odb: $(foreach corner,SS FF,$(BUILD)/pdd_lane/pdd_lane_$(corner).lib) lib/clock_trunk.tcl

# Local clock skew of the routed levels, on their extracted wires
skew: $(BUILD)/pdd_lane/local_skew_final_SS.txt $(BUILD)/pdd_top/local_skew_final_SS.txt

$(BUILD)/%/local_skew_final_SS.txt: $(BUILD)/%/final.odb lib/local_skew.tcl
	LEVEL=$* STAGE=final SPEF=$(@D)/final.spef $(OPENROAD_RUN) -log $(@D)/local_skew.log lib/local_skew.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $@

# Pictures of the placement
images: $(BUILD)/pdd_lane/placed.png $(BUILD)/pdd_top/placed.png

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb lib/shapes.tcl lib/draw.py
	LEVEL=$* STAGE=placed $(OPENROAD_RUN) -log $(@D)/shapes.log lib/shapes.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	$(PYTHON_EXE) lib/draw.py $(@D)/placed_shapes.txt $@

$(BUILD)/%/final.png: $(BUILD)/%/final.odb lib/shapes.tcl lib/draw.py
	LEVEL=$* STAGE=final $(OPENROAD_RUN) -log $(@D)/shapes.log lib/shapes.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	$(PYTHON_EXE) lib/draw.py $(@D)/final_shapes.txt $@

# The top's overflowing global-route cells on its placement
congestion-picture: $(BUILD)/pdd_top/grt.odb lib/shapes.tcl lib/draw.py lib/congestion_shapes.py
	LEVEL=pdd_top STAGE=grt $(OPENROAD_RUN) -log $(BUILD)/pdd_top/shapes.log lib/shapes.tcl > $(BUILD)/pdd_top/grt_shapes.out 2>&1 || { grep -E -A3 "^Error|ERROR" $(BUILD)/pdd_top/grt_shapes.out | tail -8; false; }
	touch $(BUILD)/pdd_top/congestion.rpt
	$(PYTHON_EXE) lib/congestion_shapes.py $(BUILD)/pdd_top/congestion.rpt $(BUILD)/pdd_top/grt_shapes.txt $(BUILD)/pdd_top/congestion_shapes.txt
	$(PYTHON_EXE) lib/draw.py $(BUILD)/pdd_top/congestion_shapes.txt $(ROOT)/runs/pdd_top_congestion.png 480 400

# Small pictures of the routed levels for the run records
routed-pictures: $(BUILD)/pdd_lane/final.png $(BUILD)/pdd_top/final.png
	$(PYTHON_EXE) lib/draw.py $(BUILD)/pdd_lane/final_shapes.txt $(ROOT)/runs/pdd_lane_routed.png 480 400
	$(PYTHON_EXE) lib/draw.py $(BUILD)/pdd_top/final_shapes.txt $(ROOT)/runs/pdd_top_routed.png 480 400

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

# Stepping B
# A timing-only ECO on each level's frozen stepping A layout, with the B constraints. The lane's B timing views come
# from its B layout; its physical abstract stays A's, since pins, outline and grid are frozen.
.PHONY: lane-b top-b
lane-b: $(foreach file,final.gds final.v final.spef,$(BUILD)/pdd_lane_b/$(file)) \
  $(foreach corner,SS TT FF,$(BUILD)/pdd_lane_b/pdd_lane_$(corner).lib) $(BUILD)/pdd_lane_b/pdd_lane.lef
top-b: $(foreach file,final.gds final.v final.spef,$(BUILD)/pdd_top_b/$(file))

LEVELS_B := $(BUILD)/pdd_lane_b $(BUILD)/pdd_top_b

# Repair, route and fill on the A layout
$(addsuffix /eco.odb,$(LEVELS_B)): $(BUILD)/%_b/eco.odb: $(BUILD)/%/final.odb lib/eco_b.tcl lib/objects.tcl \
  lib/repair.tcl %/eco_b.tcl %/func_b.sdc %/func.sdc %/route.tcl
	@mkdir -p $(@D)
	@echo "== stepping B ECO of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/eco.log lib/eco_b.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $(@D)/eco.json

# Touch-up of the ECO's routed wires with B's constraints, and a closing round only where they still fail
$(addsuffix /touchup.odb,$(LEVELS_B)): $(BUILD)/%_b/touchup.odb: $(BUILD)/%_b/eco.odb lib/touchup.tcl \
  lib/touchup_repair.tcl lib/touchup_route.tcl lib/repair.tcl %/route.tcl %/eco_b.tcl %/func_b.sdc
	@echo "== stepping B touch-up of $*"
	$(call touchup_round,LEVEL=$* TOUCHUP_STEPPING=b,touchup)
	@cat $(@D)/touchup.json
$(addsuffix /touchup2.odb,$(LEVELS_B)): $(BUILD)/%_b/touchup2.odb: $(BUILD)/%_b/touchup.odb lib/touchup.tcl \
  lib/touchup_repair.tcl lib/touchup_route.tcl lib/repair.tcl %/route.tcl %/eco_b.tcl %/func_b.sdc
	@echo "== stepping B closing touch-up of $*"
	$(call touchup_round,LEVEL=$* TOUCHUP_STEPPING=b TOUCHUP_FROM=touchup TOUCHUP_TO=touchup2 TOUCHUP_ONLY_IF_FAILING=1,touchup2)
	@cat $(@D)/touchup2.json

# Threshold swaps on the routed wires, which mend the last setup and transition misses and route nothing, and touch-up
# rounds between them where anything still fails
# A round mends what the swap before it left: the B lane of ba8be2d kept 3 data nets over 80 ps after the first swap,
# two of them split by the closing round on estimates, and one net (3 pins, 86.3 ps) after the second swap, which the
# round before it had split. $(1) is the stage read, $(2) the stage saved.
define b_swap
$$(addsuffix /$(2).odb,$$(LEVELS_B)): $$(BUILD)/%_b/$(2).odb: $$(BUILD)/%_b/$(1).odb lib/threshold_swap.tcl lib/repair.tcl \
  %/route.tcl %/eco_b.tcl %/func_b.sdc
	@echo "== stepping B threshold swap of $$* ($(2))"
	LEVEL=$$* SWAP_STEPPING=b SWAP_FROM=$(1) SWAP_TO=$(2) $$(OPENROAD_RUN) -log $$(@D)/$(2).log lib/threshold_swap.tcl > $$@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $$@.out | tail -8; false; }
	@cat $$(@D)/$(2).json
endef
define b_round
$$(addsuffix /$(2).odb,$$(LEVELS_B)): $$(BUILD)/%_b/$(2).odb: $$(BUILD)/%_b/$(1).odb lib/touchup.tcl \
  lib/touchup_repair.tcl lib/touchup_route.tcl lib/repair.tcl %/route.tcl %/eco_b.tcl %/func_b.sdc
	@echo "== stepping B touch-up of $$* ($(2))"
	$$(call touchup_round,LEVEL=$$* TOUCHUP_STEPPING=b TOUCHUP_FROM=$(1) TOUCHUP_TO=$(2) TOUCHUP_ONLY_IF_FAILING=1,$(2))
	@cat $$(@D)/$(2).json
endef
$(eval $(call b_swap,touchup2,swap))
$(eval $(call b_round,swap,touchup3))
$(eval $(call b_swap,touchup3,swap2))
$(eval $(call b_round,swap2,touchup4))
$(eval $(call b_swap,touchup4,swap3))

# Netlist, DEF and parasitics
$(addsuffix /final.odb,$(LEVELS_B)): $(BUILD)/%_b/final.odb: $(BUILD)/%_b/swap3.odb lib/final_b.tcl lib/views.tcl \
  %/func_b.sdc %/route.tcl
	@echo "== stepping B views of $*"
	LEVEL=$* $(OPENROAD_RUN) -log $(@D)/final.log lib/final_b.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }
	@cat $(@D)/final.json
$(addsuffix /final.v,$(LEVELS_B)): $(BUILD)/%_b/final.v: $(BUILD)/%_b/final.odb
$(addsuffix /final.spef,$(LEVELS_B)): $(BUILD)/%_b/final.spef: $(BUILD)/%_b/final.odb
$(addsuffix /final.def,$(LEVELS_B)): $(BUILD)/%_b/final.def: $(BUILD)/%_b/final.odb

# The top reads the lane's B timing views beside A's physical abstract
$(BUILD)/pdd_lane_b/pdd_lane.lef: $(BUILD)/pdd_lane/pdd_lane.lef
	cp $< $@
$(BUILD)/pdd_top_b/%: export LANE_BUILD = $(BUILD)/pdd_lane_b
$(BUILD)/pdd_top_b/eco.odb: $(foreach corner,SS FF,$(BUILD)/pdd_lane_b/pdd_lane_$(corner).lib) $(BUILD)/pdd_lane_b/pdd_lane.lef

# Lane B timing views, one session a corner
# abstract.tcl takes its folder from BUILD and LEVEL, so a link named after the level leads it to the B folder. It
# reads A's constraints, whose hold uncertainty and transition limit no view carries.
$(BUILD)/pdd_lane_b/pdd_lane_%.lib: $(BUILD)/pdd_lane_b/final.odb lib/abstract.tcl pdd_lane/func.sdc
	@mkdir -p $(@D)/level
	ln -sfn .. $(@D)/level/pdd_lane
	BUILD=$(@D)/level LEVEL=pdd_lane STAGE=final CORNER=$* $(OPENROAD_RUN) -log $(@D)/abstract_$*.log lib/abstract.tcl > $@.out 2>&1 || { grep -E -A3 "^Error|ERROR" $@.out | tail -8; false; }

# GDS, merged with the cells' layouts and the lane's B layout
$(BUILD)/pdd_lane_b/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(@D)
$(BUILD)/pdd_top_b/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt $(BUILD)/pdd_lane_b/pdd_lane.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(BUILD)/pdd_lane_b/pdd_lane.lef --reference-dir $(@D)

$(BUILD)/pdd_lane_b/final.gds: GDS_INPUTS = $(CELL_GDS)
$(BUILD)/pdd_top_b/final.gds: GDS_INPUTS = $(CELL_GDS) $(BUILD)/pdd_lane_b/final.gds
$(BUILD)/pdd_top_b/final.gds: $(BUILD)/pdd_lane_b/final.gds
$(addsuffix /final.gds,$(LEVELS_B)): $(BUILD)/%_b/final.gds: $(BUILD)/%_b/final.odb $(BUILD)/%_b/klayout.lyt
	@echo "== GDS of $* stepping B"
	$(KLAYOUT) -zz -rd design_name=$* -rd in_def=$(@D)/final.def -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; rm -f $@; false)
