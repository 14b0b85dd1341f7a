# Wollongong-PDD

THREADS ?= 4
# The lane's layout runs before anything else of 'make -j2 signoff' but the short four-state run, so it takes both
# jobs' threads.
LANE_THREADS ?= $(shell expr 2 \* $(THREADS))
PYTHON ?= python3

.PHONY: check model traceback cases bench mutants lane top fourstate floorplan-check early clean lane-global top-global lane-views \
        signoff layout layout-lane signoff-lane signoff-top scan scan-lane scan-top flat-timing \
        targets targets-lane targets-top rtlsim

# Everything that CI runs
check: model traceback bench mutants fourstate early floorplan-check
	@echo "CHECK PASS"

# Reference model self-checks
model:
	$(PYTHON) model/selftest.py

# Traceback engine's own bench, with the walk held to the specification's cycle bound
traceback:
	$(PYTHON) tests/traceback/run.py

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# CI's own build
# CI places without timing: what its checks judge (constraints that match, legal macros, connected supplies, taps and
# the die's outline) does not depend on it, and timing-driven placement of the lane took 18 of CI's 40 minutes.
# The top's constraints are checked against lane views written from CI's own placed lane. They hold the lane's arcs
# without measured margins, which is all that a constraint check reads.
CHECK_BUILD ?= build/check
CHECK_OUT ?= build/signoff
CHECK_FLOW = $(MAKE) -C flow THREADS=$(THREADS) BUILD=$(abspath $(CHECK_BUILD)) PLACE_TIMING_DRIVEN=0 \
  LANE_VIEW_STAGE=global LANE_VIEW_MARGINS=0
CHECK_VARS = -D build=$(CHECK_BUILD) -D stage=global

# Lock, design description, bench and the lane's outline goal
bench: lane-global
	signoff run signoff/pdd_lane.toml -j $(THREADS) $(CHECK_VARS) --only lock,design,bench,placement,goals --out $(CHECK_OUT)/pdd_lane.bench

# Coverage, mutants and the goals at the top
mutants: top-global
	signoff run signoff/pdd_top.toml -j $(THREADS) -D lane=rtl $(CHECK_VARS) --only lock,design,bench,coverage,mutants,placement,goals --out $(CHECK_OUT)/pdd_top.function

# Four-state reset simulation
fourstate:
	$(PYTHON) tests/fourstate/run.py

# Both levels through global placement, each held to its constraints
lane-global:
	$(CHECK_FLOW) lane-global
top-global: lane-global
	$(CHECK_FLOW) top-global

# Lane views of every corner for the top's early sign-off
lane-views: lane-global
	$(CHECK_FLOW) lane-abstract

early: lane-global top-global lane-views
	signoff run signoff/pdd_lane.toml -j $(THREADS) --early $(CHECK_BUILD)/pdd_lane/global.odb --out $(CHECK_OUT)/pdd_lane.early
	signoff run signoff/pdd_top.toml -j $(THREADS) -D lane=check $(CHECK_VARS) --early $(CHECK_BUILD)/pdd_top/global.odb --out $(CHECK_OUT)/pdd_top.early

# Floorplan and scan targets
floorplan-check: lane-global top-global
	$(PYTHON) scripts/check_floorplan.py pdd_lane $(CHECK_BUILD)/pdd_lane/global.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan pdd_top $(CHECK_BUILD)/pdd_top/floorplan.odb

# Placed levels
lane:
	$(MAKE) -C flow THREADS=$(THREADS) lane
top:
	$(MAKE) -C flow THREADS=$(THREADS) top

# Both levels to GDS, with the lane's views for the top
layout-lane:
	$(MAKE) -C flow THREADS=$(LANE_THREADS) lane
layout: layout-lane
	$(MAKE) -C flow THREADS=$(THREADS) top

# Full sign-off of both levels in both steppings, and the project's own checks
# Run it as 'make -k -j2 signoff': each step fails on its own, and the lane's checks run beside the top's layout.
# Stepping A's checks come first and stepping B's ECO after them, so that A's verdict does not wait for B (the clean
# build of df1ec4f gave the top's sign-off verdict 4 hours 38 minutes after it started). The four-state run serves
# both steppings, whose RTL is the same.
signoff: signoff-lane signoff-top scan-lane scan-top flat-timing targets-lane targets-top fourstate rtlsim signoff-b

signoff-lane: layout-lane
	signoff run signoff/pdd_lane.toml -j $(THREADS) --out build/signoff/pdd_lane

signoff-top: layout
	signoff run signoff/pdd_top.toml -j $(THREADS) --out build/signoff/pdd_top

scan: scan-lane scan-top
scan-lane: layout-lane
	$(PYTHON) tests/scan/run.py --level pdd_lane
scan-top: layout
	$(PYTHON) tests/scan/run.py --level pdd_top

flat-timing: layout
	$(PYTHON) scripts/flat_timing.py

targets: targets-lane targets-top
targets-lane: layout-lane
	$(PYTHON) scripts/check_targets.py pdd_lane
targets-top: layout
	$(PYTHON) scripts/check_targets.py pdd_top

# Lane netlist against the RTL in lockstep from a zero start, where sign-off's random runs start apart
rtlsim: layout-lane
	$(PYTHON) tests/rtlsim/run.py --threads 4

# Stepping B, the timing ECO on stepping A's routed levels, and its sign-off
.PHONY: layout-b layout-lane-b signoff-b signoff-lane-b signoff-top-b scan-b scan-lane-b scan-top-b flat-timing-b targets-b rtlsim-b \
        targets-lane-b targets-top-b handoff

# The lane's B ECO reads only the lane's A layout, so it runs beside the top's A layout once a job slot is free.
layout-lane-b: layout-lane
	$(MAKE) -C flow THREADS=$(THREADS) lane-b
layout-b: layout layout-lane-b
	$(MAKE) -C flow THREADS=$(THREADS) top-b

signoff-b: signoff-lane-b signoff-top-b scan-b flat-timing-b targets-b rtlsim-b

signoff-lane-b: layout-lane-b
	signoff run signoff/pdd_lane_b.toml -j $(THREADS) --out build/signoff/pdd_lane_b

# The top's levels check reads the lane's own run of stepping B
signoff-top-b: layout-b signoff-lane-b
	signoff run signoff/pdd_top_b.toml -j $(THREADS) --out build/signoff/pdd_top_b

scan-b: scan-lane-b scan-top-b
scan-lane-b: layout-lane-b
	$(PYTHON) tests/scan/run.py --level pdd_lane --stepping b
scan-top-b: layout-b
	$(PYTHON) tests/scan/run.py --level pdd_top --stepping b

flat-timing-b: layout-b
	$(PYTHON) scripts/flat_timing.py --stepping b

targets-b: targets-lane-b targets-top-b
targets-lane-b: layout-lane-b
	$(PYTHON) scripts/check_targets.py pdd_lane --stepping b
targets-top-b: layout-b
	$(PYTHON) scripts/check_targets.py pdd_top --stepping b
rtlsim-b: layout-lane-b
	$(PYTHON) tests/rtlsim/run.py --threads 4 --netlist build/pdd_lane_b/final.v

# Hand-off views of both levels and both steppings, in build/handoff
# The SPEF files are those of the sign-off runs, so run 'make signoff' and 'make signoff-b' first.
handoff: layout layout-b
	$(PYTHON) scripts/handoff.py --threads $(THREADS)

clean:
	rm -rf build/*

# Timing abstracts against flat timing of their own netlists and parasitics, port by port at SS, TT and FF
# Both levels run even when the lane fails, and the top is measured only where make handoff has written its views.
.PHONY: abstract-accuracy

abstract-accuracy:
	status=0; \
	$(PYTHON) scripts/abstract_accuracy.py --level pdd_lane --jobs 2 --threads 2 || status=1; \
	if [ -f build/handoff/pdd_top_a/pdd_top_SS.lib ]; then \
	  $(PYTHON) scripts/abstract_accuracy.py --level pdd_top --views build/handoff/pdd_top_a --jobs 2 --threads 2 || status=1; \
	else \
	  echo "NOT RUN  pdd_top: no views in build/handoff/pdd_top_a (make handoff)"; \
	fi; \
	exit $$status
