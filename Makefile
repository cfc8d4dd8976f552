# Norbergite-FEC build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 7
NUM_CORES ?= 7

LEVELS := fec_tile fec_top
TILE_RESULTS := build/fec_tile/results/asap7/fec_tile/base
# The top's flow: "single" (the default) builds the tree, the grid rules and the repair
# margins into the stages that cause them, routes the top once and leaves the scripted
# ECO stage two rounds of the same kind, each planned from flat timing of the layout
# before it (flow variant "single", its rounds "single_eco" and "single_hold");
# "rounds" is the earlier flow, which routes the top once and mends it
# in eight rounds of the ECO stage (variant "base", last round "eco8").
TOP_FLOW ?= single
TOP_VARIANT := $(if $(filter single,$(TOP_FLOW)),single,base)
TOP_RESULTS := build/fec_top/results/asap7/fec_top/$(TOP_VARIANT)
# the top's final layout, after the scripted ECO stage's last round
TOP_FINAL := build/fec_top/results/asap7/fec_top/$(if $(filter single,$(TOP_FLOW)),single_hold,eco8)

.PHONY: all test model-test cases function function-top function-tile \
        ci-flow ci-tile-flow ci-top-synth ci-top-function ci-tile-function ci-flow-checks \
        ci-placed-tile-checks early-tile early-top floorplan-checks signoff clean \
        layout layout-tile layout-top tile-lane signoff-tile signoff-top \
        own-checks own-checks-tile own-checks-top handoff pictures

all: test

# model and cases
model-test:
	$(PYTHON) -m pytest -q model/tests flow/tests

cases:
	$(PYTHON) model/gen_cases.py

# function: lock, design, bench, coverage and mutants; the tile is tested where it stands
function: function-top function-tile

function-top:
	$(SIGNOFF) run signoff/fec_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/fec_top.function

function-tile:
	$(SIGNOFF) run signoff/fec_tile.toml --only lock,design,bench -j 2 --out build/signoff/fec_tile.function

-include flow/flow.mk
include signoff/scripts/checks.mk
include signoff/scripts/timing.mk
include signoff/scripts/scan_shift.mk
include flow/handoff.mk
include signoff/scripts/readback.mk

# the tile through global placement, its scan chains stitched, and the top's synthesis
ci-flow:
	$(MAKE) ci-tile-flow
	$(MAKE) ci-top-synth

ci-tile-flow:
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) tile-synth tile-floorplan
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  DESIGN_CONFIG=flow/fec_tile/config.mk WORK_HOME=build/fec_tile $(TILE_RESULTS)/3_3_place_gp.odb

ci-top-synth:
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) TILE_VIEW_SOURCE=3_3_place_gp top-synth

early-tile:
	$(SIGNOFF) run signoff/fec_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/fec_tile.early

early-top:
	$(SIGNOFF) run signoff/fec_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/fec_top.early

floorplan-checks:
	$(MAKE) check-floorplan LEVEL=fec_tile ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan-fault LEVEL=fec_tile ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan-fault LEVEL=fec_tile ODB=$(TILE_RESULTS)/3_3_place_gp.odb FAULT_ITEM=slvt_share
	$(MAKE) check-floorplan-fault LEVEL=fec_tile ODB=$(TILE_RESULTS)/3_3_place_gp.odb FAULT_ITEM=slice_sites

# what CI runs on every landing, in three lanes side by side
# Each lane keeps a fixed thread count, and together they fill the machine's 15 cores
# without oversubscribing it. The top's function checks get the most, because their
# mutants set the length of the run.
CI_FUNCTION_JOBS ?= 10
CI_FLOW_CORES ?= 3

test:
	$(MAKE) -j 3 --output-sync=target ci-top-function ci-flow-checks ci-tile-function

ci-top-function:
	$(MAKE) function-top SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

# the model tests, the four-state simulation and the tile's function checks
ci-tile-function:
	$(MAKE) model-test
	$(MAKE) xcheck
	$(MAKE) function-tile

# The top's synthesis runs on one thread, so the checks on the placed tile share the
# lane with it.
ci-flow-checks:
	$(MAKE) NUM_CORES=$(CI_FLOW_CORES) ci-tile-flow
	$(MAKE) -j 2 NUM_CORES=1 SIGNOFF_JOBS=$(shell expr $(CI_FLOW_CORES) - 1) ci-top-synth ci-placed-tile-checks
	$(MAKE) SIGNOFF_JOBS=$(CI_FLOW_CORES) early-top

ci-placed-tile-checks:
	$(MAKE) early-tile
	$(MAKE) floorplan-checks

# Sign-off from a clean checkout: both levels to GDS, the command on each level, the
# project's own checks on the final layouts, and the hand-off views. The tile's sign-off
# and own checks run beside the top's stages, on TILE_SIDE_JOBS threads of their own;
# the top's sign-off starts only when the tile's has ended, since it reads the tile's
# verdict.
TILE_SIDE_JOBS ?= 3

layout: layout-tile
	$(MAKE) layout-top

layout-tile:
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) tile-finish
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) TILE_VIEW_SOURCE=6_final tile-views

layout-top:
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) TILE_VIEW_SOURCE=6_final top-synth
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) top-floorplan top-place top-cts
	$(MAKE) -j1 NUM_CORES=$(NUM_CORES) top-route top-finish top-eco top-views

# the tile's lane beside the top's stages
tile-lane:
	$(MAKE) signoff-tile SIGNOFF_JOBS=$(TILE_SIDE_JOBS)
	$(MAKE) own-checks-tile

signoff-tile:
	$(SIGNOFF) run signoff/fec_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/fec_top.toml -j $(SIGNOFF_JOBS) -D flow=$(TOP_VARIANT) -D variant=$(notdir $(TOP_FINAL))

own-checks: own-checks-tile own-checks-top

own-checks-tile:
	$(MAKE) check-floorplan LEVEL=fec_tile ODB=$(TILE_RESULTS)/6_final.odb
	$(MAKE) check-floorplan-fault LEVEL=fec_tile ODB=$(TILE_RESULTS)/6_final.odb
	for item in slvt_share slice_sites; do \
	  $(MAKE) check-floorplan-fault LEVEL=fec_tile ODB=$(TILE_RESULTS)/6_final.odb FAULT_ITEM=$$item || exit 1; \
	done
	$(MAKE) xcheck xcheck-fault
	$(MAKE) scan-shift LEVEL=fec_tile
	$(MAKE) scan-shift-fault LEVEL=fec_tile

own-checks-top:
	$(MAKE) check-floorplan LEVEL=fec_top ODB=$(TOP_FINAL)/6_final.odb SLICE_SITES=$(TOP_RESULTS)/slice_sites.tsv
	$(MAKE) check-floorplan-fault LEVEL=fec_top ODB=$(TOP_FINAL)/6_final.odb SLICE_SITES=$(TOP_RESULTS)/slice_sites.tsv
	for item in slvt_share slice_sites; do \
	  $(MAKE) check-floorplan-fault LEVEL=fec_top ODB=$(TOP_FINAL)/6_final.odb SLICE_SITES=$(TOP_RESULTS)/slice_sites.tsv FAULT_ITEM=$$item || exit 1; \
	done
	$(MAKE) -j4 flat-timing FLAT_TOP=$(TOP_FINAL)
	$(MAKE) -j4 clock-check FLAT_TOP=$(TOP_FINAL)
	$(MAKE) -j2 flat-timing-fault clock-check-fault FLAT_TOP=$(TOP_FINAL)
	$(MAKE) scan-shift LEVEL=fec_top SCAN_NETLIST=$(TOP_FINAL)/6_final.v \
	  SCAN_STITCH_LOG=build/fec_top/logs/asap7/fec_top/$(TOP_VARIANT)/3_3_place_gp.log

# After the layouts, three lanes side by side: the top's sign-off on TOP_TAIL_JOBS
# threads, the top's own checks (up to four sessions) and the hand-off with its checks
# (one or two threads); they read the final layouts and write folders of their own.
TOP_TAIL_JOBS ?= 10

signoff:
	$(MAKE) layout-tile
	$(MAKE) -j2 layout-top tile-lane
	$(MAKE) -j3 --output-sync=recurse top-lanes

.PHONY: top-lanes signoff-top-lane handoff-lane
top-lanes: signoff-top-lane own-checks-top handoff-lane

signoff-top-lane:
	$(MAKE) signoff-top SIGNOFF_JOBS=$(TOP_TAIL_JOBS)

handoff-lane:
	$(MAKE) handoff
	$(MAKE) handoff-sdc-check
	$(MAKE) handoff-check
	$(MAKE) handoff-check-fault

# pictures of the final layouts for the README and runs/
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads 1 -gui -no_splash
pictures:
	ODB=$(TOP_FINAL)/6_final.odb IMAGE=runs/fec_top_floorplan.png $(IMAGE_RUN) flow/scripts/floorplan_image.tcl
	ODB=$(TOP_FINAL)/6_final.odb IMAGE=runs/fec_top_routed.png WIRES=1 $(IMAGE_RUN) flow/scripts/layout_image.tcl
	ODB=$(TILE_RESULTS)/6_final.odb IMAGE=runs/fec_tile_routed.png WIRES=1 $(IMAGE_RUN) flow/scripts/layout_image.tcl
	for image in fec_top_floorplan fec_top_routed fec_tile_routed; do test -s runs/$$image.png || exit 1; done

clean:
	rm -rf build/*
