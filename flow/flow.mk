# Physical design flow through OpenROAD-flow-scripts, one work folder per level under build/

FLOW_HOME ?= $(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
NUM_CORES ?= 8

# The platform file sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin, so synthesis must use DFFHQN, which the scan swap replaces.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_TILE = $(ORFS) DESIGN_CONFIG=flow/fec_tile/config.mk WORK_HOME=build/fec_tile
ORFS_TOP = $(ORFS) DESIGN_CONFIG=flow/fec_top/config.mk WORK_HOME=build/fec_top

# The top reads the tile through views of its placed database until the tile is
# routed, so TILE_VIEW_SOURCE moves to 4_cts and then 6_final as the tile advances.
TILE_VIEW_SOURCE ?= 3_place

.PHONY: tile-synth tile-views tile-floorplan tile-place tile-cts tile-route tile-finish tile-clock-report top-synth top-floorplan top-place top-cts synth floorplan place

tile-synth:
	$(ORFS_TILE) synth

tile-floorplan:
	$(ORFS_TILE) floorplan

tile-place:
	$(ORFS_TILE) place

tile-cts:
	$(ORFS_TILE) cts

tile-route:
	$(ORFS_TILE) route

tile-finish:
	$(ORFS_TILE) finish

# Insertion delay and skew by clock branch, one corner a session, from the stage named
TILE_CLOCK_SOURCE ?= 4_cts

tile-clock-report:
	for corner in slow fast; do \
	  $(ORFS_TILE) run RUN_SCRIPT=flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TILE_CLOCK_SOURCE)_$$corner \
	    CORNERS=$$corner CLOCK_SOURCE=$(TILE_CLOCK_SOURCE) | sed -n '/^clock_report/,$$p' || exit 1; \
	done

tile-views:
	for corner in slow fast typ; do \
	  $(ORFS_TILE) run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) || exit 1; \
	done

top-synth: tile-views
	$(ORFS_TOP) synth

top-floorplan:
	$(ORFS_TOP) floorplan

top-place:
	$(ORFS_TOP) place

top-cts:
	$(ORFS_TOP) cts
	$(MAKE) top-corner-repair

.PHONY: top-route top-finish top-clock-report top-views

top-route:
	$(ORFS_TOP) route

top-finish:
	$(ORFS_TOP) finish

TOP_VIEW_SOURCE ?= 6_final
TOP_VIEW_VARIANT ?= eco2
top-views:
	for corner in slow fast typ; do \
	  $(ORFS_TOP) FLOW_VARIANT=$(TOP_VIEW_VARIANT) run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=$(TOP_VIEW_SOURCE) || exit 1; \
	done

# insertion delay and skew of the top's tree, one corner a session
TOP_CLOCK_SOURCE ?= 4_cts
top-clock-report:
	for corner in slow fast; do \
	  $(ORFS_TOP) run RUN_SCRIPT=flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(TOP_CLOCK_SOURCE)_$$corner \
	    CORNERS=$$corner CLOCK_SOURCE=$(TOP_CLOCK_SOURCE) || exit 1; \
	done

synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place

# Timing repair after the tree, one corner a session, each on the database of the one
# before, and the result taken as the tree stage's database.
TOP_REPAIR_SOURCE ?= 4_1_cts
TOP_REPAIR_CORNERS ?= slow fast slow fast

.PHONY: top-corner-repair
top-corner-repair:
	src=$(TOP_REPAIR_SOURCE); step=2; \
	for corner in $(TOP_REPAIR_CORNERS); do \
	  target=4_$${step}_repair_$$corner; \
	  $(ORFS_TOP) run RUN_SCRIPT=flow/scripts/corner_repair.tcl RUN_LOG_NAME_STEM=$$target \
	    CORNERS=$$corner REPAIR_SOURCE=$$src REPAIR_TARGET=$$target || exit 1; \
	  src=$$target; step=$$((step + 1)); \
	done; \
	cp $(TOP_RESULTS)/$$src.odb $(TOP_RESULTS)/4_cts.odb

# Slew and setup repair on the routed top with its extracted parasitics, routing only
# the changed nets, in two rounds: "eco" from the flow's layout, then "eco2" from the
# first round's layout and extraction, each with the final report; GDS of the second.
# The stage is redone only when the content of its inputs changes (inputs.sha256).
# A round whose detailed route stops on a pin without an access point (DRT-1231) is run
# again with that pin's net routed too, at most three times.
TOP_BASE = build/fec_top/results/asap7/fec_top/base
TOP_ECO = build/fec_top/results/asap7/fec_top/eco
TOP_ECO2 = build/fec_top/results/asap7/fec_top/eco2
TOP_ECO_LOGS = build/fec_top/logs/asap7/fec_top/base
TOP_ECO_INPUTS = $(TOP_BASE)/6_final.odb $(TOP_BASE)/6_final.spef $(TOP_BASE)/6_1_fill.sdc \
  flow/scripts/fec_top_eco.tcl flow/scripts/final_swaps.tcl flow/scripts/fec_top_final.tcl \
  flow/fec_top/config.mk flow/flow.mk constraints/fec_top.sdc

# $(call eco_round,name,slew margin,source dir,target dir)
eco_round = rm -f $(TOP_ECO_LOGS)/$(1).pins; \
  for try in 1 2 3; do \
    $(ORFS_TOP) run RUN_SCRIPT=flow/scripts/fec_top_eco.tcl RUN_LOG_NAME_STEM=$(1) CORNERS=slow \
      ECO_NAME=$(1) ECO_SLEW_MARGIN=$(2) ECO_NEIGHBOUR_UM=1.5 ECO_RETRY_PINS=$(TOP_ECO_LOGS)/$(1).pins \
      ECO_SOURCE_DIR=$(3) ECO_TARGET_DIR=$(4) && break; \
    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_ECO_LOGS)/$(1).log | head -1); \
    if [ -z "$$pin" ] || [ $$try = 3 ]; then echo "top-eco: round $(1) failed"; exit 1; fi; \
    echo "top-eco: round $(1) stopped on $$pin, run again with its net"; \
    printf '%s\n' "$$pin" >> $(TOP_ECO_LOGS)/$(1).pins; \
  done; \
  cp $(3)/6_1_fill.sdc $(4)/6_final.sdc

.PHONY: top-eco
top-eco:
	sum=$$(cat $(TOP_ECO_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -s $(TOP_ECO2)/6_final.gds ] && [ "$$sum" = "$$(cat $(TOP_ECO2)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "top-eco: inputs unchanged since $(TOP_ECO2) was made"; exit 0; fi; \
	rm -f $(TOP_ECO2)/inputs.sha256; \
	$(call eco_round,eco,0,$(TOP_BASE),$(TOP_ECO)); \
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report || exit 1; \
	$(call eco_round,eco2,5,$(TOP_ECO),$(TOP_ECO2)); \
	$(ORFS_TOP) FLOW_VARIANT=eco2 do-6_report do-gds || exit 1; \
	echo "$$sum" > $(TOP_ECO2)/inputs.sha256
