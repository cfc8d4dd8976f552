# fec_top: the block, with eight fec_tile copies and six SRAMs

export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = asap7

# sources, in the order of the design file; the tile is a hardened block here
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fec_top.json"))["files"]))')
export SYNTH_BLACKBOXES = fec_tile
export SDC_FILE = constraints/fec_top.sdc
export FEC_SDC = constraints/fec_top.sdc

# hardened tile and SRAM views
TILE_VIEWS ?= build/fec_tile/results/asap7/fec_tile/base
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeram_256x64.lef $(TILE_VIEWS)/fec_tile.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/fec_tile_slow.lib
export GDS_ALLOW_EMPTY = fakeram_256x64

# synthesis
# The top is synthesized flat. With every module kept it mapped to 55,921 logic
# cells, over the size limit of 54,000, and flat to 52,705, with the same placed
# timing apart from one bus path on placement estimates (runs/12). The stock adder
# map and ABC's pre-mapping pass are off because they map slower arithmetic at this
# size. LVT comes first, so flops and clock buffers are LVT.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# corners for repair; the SRAM has one typical view, so it stands in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/fec_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/fec_tile_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_VIEWS)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/fec_tile_typ.lib
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# floorplan
export DIE_AREA = 0 0 594 204.66
export CORE_AREA = 1.08 0.54 592.92 204.12
export FOOTPRINT_TCL = flow/scripts/fec_top_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/fec_top_macros.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL = flow/scripts/fec_top_pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# Repair buffers on nets that cross a tile row land over the tile, which has no rows,
# so legalization may move them, by up to a tile height and more than a tile width
# (in um), into the band, a channel or the rows at the die edge.
# The global-route stage erases the placement stage's variables, so the limit also
# stands under a name of the project's own.
export FEC_MAX_DISPLACEMENT = 300 100
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(FEC_MAX_DISPLACEMENT)}
export SCAN_CORE_CHAINS = 16
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/fec_top_slices.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/scripts/fec_top_cts_pre.tcl
export POST_CTS_TCL = flow/scripts/fec_top_cts.tcl

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/fec_top_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/scripts/fec_top_grt_repair.tcl
# Without it the router took the bus nets between channel repeaters down to M2
# along the band's edge rather than straight over the tile rows on M6, and the
# stage read -364 ps before repair; with it, -38 ps on the same tree (runs/15).
export ENABLE_RESISTANCE_AWARE = 1

# The tile's routed layout goes into the top's GDS. The SRAMs have none.
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export PRE_FINAL_REPORT_TCL = flow/scripts/fec_top_final.tcl

# reports
export SKIP_REPORT_METRICS = 1

# The single-pass flow (flow variants single and single_eco) puts its fixes in the
# stages that cause the misses: floorplan rules for the SRAM pin channels and the die
# edge, slew and capacitance repair with the ECO stage's 10% margin, and a clock tree
# balanced to the tiles and the port registers.
ifneq ($(filter single%,$(FLOW_VARIANT)),)
export POST_PDN_TCL = flow/scripts/fec_top_rules.tcl
export FEC_STRAP_REACH_UM = 1.5
export FEC_NARROW_SEGMENT_UM = 12
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export FEC_CLOCK_BALANCE = 1
export FEC_BALANCE_GATE_WINDOW = 10
export FEC_BALANCE_TILE_WINDOW = 6
export FEC_BALANCE_PORT_WINDOW = 30
export FEC_BALANCE_REACH_UM = 25
export FEC_BALANCE_MAX_ADDED = 8
export FEC_BALANCE_MAX_STAGES = 2
export FEC_BALANCE_TILE_BUFFERS = BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# every tile clock pin behind a buffer of its own (flow/scripts/clock_balance.tcl)
export FEC_BALANCE_PIN_BUFFER = 1
# the sizes that the pin buffer is chosen from: strong ones, for a sharp edge at the pin
export FEC_BALANCE_PIN_BUFFERS = BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
endif
