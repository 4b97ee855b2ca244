export DESIGN_NAME     = fse_tile
export DESIGN_NICKNAME = fse_tile
export PLATFORM        = asap7

# SOURCES
# TILE_VERILOG is given by flow/tile.mk from designs/fse_tile.json.
export VERILOG_FILES = $(TILE_VERILOG)
export SDC_FILE      = $(TILE_ROOT)/constraints/fse_tile.sdc

# SYNTHESIS
# Flops, tie cells and the clock tree take the first flavour, LVT.
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export SYNTH_ARGS            = -noabc
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE          = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The stock adder map (FAx1, HAxp5) gives slow multipliers at 1 GHz on ASAP7.
export ADDER_MAP_FILE =

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export TILE_UTILIZATION = 58
export TILE_ASPECT      = 2
# The top is floorplanned around the tile's outline, so the outline of the
# first routed tile (tile-09) is kept once set. Empty, the outline follows
# from the scan netlist's area.
export TILE_OUTLINE     = 130.140 65.070
export TILE_PIN_LAYER   = M4

# POWER GRID
export TILE_STRAP_PITCH = 2.7

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export TILE_PLACE_DENSITY = 0.66
export TILE_SETUP_MARGIN  = 0
export TILE_SLVT_CELLS    = *_ASAP7_75t_SL
