export DESIGN_NAME     = fse_top
export DESIGN_NICKNAME = fse_top
export PLATFORM        = asap7

# SOURCES
# TOP_VERILOG and the tile views are given by flow/top.mk.
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE      = $(TOP_ROOT)/constraints/fse_top.sdc

# MACROS
# The tile is hardened on its own and placed once for each ring, so
# synthesis keeps it a black box. The SRAM is a black box through its Liberty view,
# which is typical only and stands in at both corners.
export SYNTH_BLACKBOXES = fse_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_canonicalize.tcl
export SRAM_LEF         = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS  = $(SRAM_LEF) $(TOP_TILE_LEF)
export ADDITIONAL_LIBS  = $(SRAM_LIB)

# SYNTHESIS
# Flops, tie cells and the clock tree take the first flavour, LVT.
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
# ABC's area script maps with 'map', which is delay-oriented. With the
# stock speed script (ABC_AREA = 0) the torque sum came out as a 23-level
# chain of MAJ, OA and AO cells, 795 ps at SS (top-12).
export ABC_AREA               = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_LIB_FILE           = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz.
export ADDER_MAP_FILE =

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_TILE_LIB_FAST)

# FLOORPLAN
# Two columns of six tiles, half the rings each, with 5 um channels, a 170 um
# spine between them and a 5 um margin all round. A 120 um spine left
# channels of about 25 um beside the SRAM blocks, and every one of the
# router's markers lay in the spine (top-11, top-12). The keep-out is a 30 um
# square on the north edge over the spine axis.
export TOP_CHANNEL      = 5.0
export TOP_MARGIN       = 5.0
export TOP_SPINE        = 170.0
export TOP_KEEPOUT      = 30.0
export TOP_SRAM_HALO    = 2.0
export TOP_SRAM_GAP     = 0.096
export TOP_PIN_PITCH    = 0.48
export TOP_AHB_PITCH    = 1.28

# POWER GRID
# Bumps at 40 um pitch, VDD and VSS alternating in a checkerboard.
export TOP_BUMP_PITCH   = 40.0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
# A density of 0.60 packed the logic into clusters between the SRAM blocks,
# where the router left most of its markers (top-12).
export TOP_PLACE_DENSITY = 0.50
export TOP_SETUP_MARGIN  = 0
export TOP_SLVT_CELLS    = *_ASAP7_75t_SL
