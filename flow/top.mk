# TOP FLOW
# The Tcl stages run through ORFS's run target, so that they see the
# platform's settings. The tile enters as a macro, through the abstract and
# timing views of the tile flow.

TOP_BUILD   ?= build/top
TOP_THREADS := 6
TOP_VERILOG ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fse_top.json"))["files"]))')
TOP_SDC     := constraints/fse_top.sdc

TOP_TILE_LEF      ?= build/tile/fse_tile.lef
TOP_TILE_LIB_SLOW ?= build/tile/fse_tile_slow.lib
TOP_TILE_LIB_FAST ?= build/tile/fse_tile_fast.lib
TOP_TILE_VIEWS    := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

# The platform sets DONT_USE_CELLS with '=', so it is given here. DFFHQx4 has
# no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# A routed session's port budget reference must lie within
# TOP_REFERENCE_TOLERANCE ps of the mean clock arrival (flow/top/open.tcl).
TOP_REFERENCE_TOLERANCE := 2

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	TOP_REFERENCE_TOLERANCE=$(TOP_REFERENCE_TOLERANCE) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TOP_ROOT=$(CURDIR) \
	TOP_BUILD=$(CURDIR)/$(TOP_BUILD) \
	TOP_VERILOG='$(abspath $(TOP_VERILOG))'
TOP_RESULTS = $(TOP_BUILD)/results/asap7/fse_top/base
TOP_STAGE = $(PYTHON) flow/common/stage.py --stamps $(TOP_BUILD)/stamps

# Synthesis does not read the tile's views, so only the later stages get them.
TOP_RUN = $(TOP_ORFS) \
	TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TOP_TILE_LIB_SLOW=$(abspath $(TOP_TILE_LIB_SLOW)) \
	TOP_TILE_LIB_FAST=$(abspath $(TOP_TILE_LIB_FAST)) \
	run RUN_SCRIPT=$(CURDIR)/flow/top

TOP_COMMON_TCL := flow/common/liberty.tcl flow/top/open.tcl flow/top/config.mk $(TOP_SDC) $(TOP_TILE_VIEWS)

.PHONY: top-eco-tile top-synth top-floorplan top-place top-bumps top-image top-ci
.PHONY: top-cts top-global-route top-route top-swap top-eco top-eco-hold top-eco-trim top-final top-gds top-route-image

top-synth:
	$(TOP_STAGE) 1_synth --inputs $(TOP_VERILOG) flow/top/config.mk flow/top/synth_canonicalize.tcl $(TOP_SDC) \
		--outputs $(TOP_BUILD)/1_synth.v -- \
		bash -c "rm -f $(TOP_RESULTS)/1_* && $(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v && \
		cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v"
	$(PYTHON) flow/top/own_cells.py $(TOP_BUILD)/1_synth.v
	$(PYTHON) scripts/slvt_share.py $(TOP_BUILD)/1_synth.v

top-floorplan: top-synth
	$(TOP_STAGE) 2_1_floorplan --inputs $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/common/scan.tcl \
		$(TOP_COMMON_TCL) --outputs $(TOP_BUILD)/2_1_floorplan.odb -- \
		$(TOP_RUN)/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan
	$(TOP_STAGE) 2_2_pdn --inputs $(TOP_BUILD)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/2_floorplan.odb -- \
		$(TOP_RUN)/pdn.tcl RUN_LOG_NAME_STEM=2_2_pdn

# PLACEMENT
# The AHB-Lite output ports get strong buffers, and electrical repair keeps
# a margin of TOP_SLEW_MARGIN percent on slew and capacitance.
TOP_PORT_BUFFER := BUFx12f_ASAP7_75t_L
TOP_SLEW_MARGIN := 20
# Clock gates whose port registers the placer splits into two groups more
# than TOP_GATE_SPLIT_DISTANCE um apart get a clone at the far group.
TOP_GATE_SPLIT          := u_sequencer.u_gate_word.u_icg
TOP_GATE_SPLIT_DISTANCE := 60

top-place: top-floorplan
	$(TOP_STAGE) 3_place --inputs $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/common/scan.tcl \
		$(TOP_COMMON_TCL) --outputs $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.v -- \
		$(TOP_RUN)/place.tcl RUN_LOG_NAME_STEM=3_place TOP_PORT_BUFFER=$(TOP_PORT_BUFFER) TOP_SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
		TOP_GATE_SPLIT='$(TOP_GATE_SPLIT)' TOP_GATE_SPLIT_DISTANCE=$(TOP_GATE_SPLIT_DISTANCE)
	$(PYTHON) scripts/slvt_share.py $(TOP_BUILD)/3_place.v

# Feed points for the IR-drop check, generated into the signoff configuration.
top-bumps: top-floorplan
	$(TOP_RUN)/bumps.tcl RUN_LOG_NAME_STEM=bumps TOP_BUMPS=$(CURDIR)/signoff/fse_top.bumps.toml

top-image: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_RUN)/image.tcl RUN_LOG_NAME_STEM=image TOP_IMAGE=$(CURDIR)/runs/fse_top_place.png

top-ci: top-synth

# CLOCK TREE
# LVT buffers, the flops' flavour, in clusters of at most 20 sinks within
# 40 um. Each SRAM is tapped from the tree afterwards through its own
# buffer, TOP_SRAM_LEAD ps ahead of its bank's registers. Clock gates whose
# registers lie more than TOP_GATE_EARLY ps ahead of the mean get buffers at
# their clock pins, each measured as it goes in (at most
# TOP_GATE_MAX_BUFFERS), and gates of TOP_GATE_LATE_MIN registers or more that lie
# TOP_GATE_LATE ps after it are fed from an earlier net of the tree. The
# port registers must lie within 50 ps of the mean at every corner, and the
# routed clock wires take about 24 ps of that (runs/top-15.rst), so a gate
# counts as early from 25 ps. Clock wires are split at TOP_CLOCK_WIRE um;
# splits at 50 um moved whole branches by 60 ps.
TOP_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
TOP_CTS_BUFFERS     := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_CLUSTER     := 20 40
TOP_SRAM_LEAD       := 50
TOP_CTS_TAP_BUFFER  := BUFx4_ASAP7_75t_L
TOP_CTS_TAP_ROUNDS  := 4
TOP_SRAM_REACH      := 80
TOP_GATE_EARLY      := 25
TOP_GATE_MAX_BUFFERS := 4
TOP_GATE_BUFFER     := BUFx4_ASAP7_75t_L
TOP_GATE_LATE       := 15
TOP_GATE_LATE_MIN   := 8
TOP_GATE_REACH      := 80
TOP_CLOCK_WIRE      := 100
# Named gates get a fixed number of delay buffers whatever their lead. The
# sequencer's word gate gets none: its registers are port registers, and on
# the routed top they come about 37 ps later against the mean than the
# placement estimate puts them, so a delay buffer would take them past the
# 50 ps limit (runs/top-16.rst, runs/top-17.rst).
TOP_GATE_DELAYS     := u_sequencer.u_gate_word.u_icg 0

# TILE CLOCK BRANCH
# The tile clock pins hang on a branch of their own (flow/top/tile_branch.tcl):
# a TOP_TILE_ROOT_BUFFER on the die's axis beside clk and one on each
# column's arm, then TOP_TILE_BRANCH_BUFFER cells on a trunk TOP_TILE_TRUNK
# um into the spine from the tile pin edge, and a TOP_TILE_PIN_BUFFER
# TOP_TILE_PIN_SIDE um from each clock pin, the cell that the tile's own
# sign-off drives its pins with. Up to TOP_TILE_DELAY_STAGES delay cells,
# ahead of the branch root or ahead of the register tree, bring the mean of
# the tiles' registers to TOP_TILE_OFFSET ps after the mean of the top's
# registers at SS. Every tile must lie inside the windows of the tile's SDC,
# in ps against the top's registers at SS and FF, after the tree and after
# routing.
TOP_TILE_ROOT_BUFFER   := BUFx16f_ASAP7_75t_L
TOP_TILE_BRANCH_BUFFER := BUFx12_ASAP7_75t_L
TOP_TILE_PIN_BUFFER    := BUFx4_ASAP7_75t_L
TOP_TILE_PIN_SIDE      := 2
TOP_TILE_DELAY_BUFFER  := BUFx4_ASAP7_75t_L
TOP_TILE_DELAY_STAGES  := 12
TOP_TILE_TRUNK         := 6
TOP_TILE_OFFSET        := 0
TOP_TILE_WINDOW_SLOW   := $(shell awk '/^set offset_ss_m(in|ax) /{printf "%s ", $$3}' $(TILE_SDC))
TOP_TILE_WINDOW_FAST   := $(shell awk '/^set offset_ff_m(in|ax) /{printf "%s ", $$3}' $(TILE_SDC))
TOP_TILE_WINDOWS = TOP_TILE_WINDOW_SLOW='$(TOP_TILE_WINDOW_SLOW)' TOP_TILE_WINDOW_FAST='$(TOP_TILE_WINDOW_FAST)'
# The tree stage measures each size of this list on the column and half
# buffers, and the first global route sizes them again from that table
# (flow/top/tile_branch.tcl, BALANCE ON THE ROUTES).
TOP_TILE_BALANCE_SIZES := BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# HOLD MARGIN
# Detailed routing takes hold from the endpoints that global routing
# repaired: of those within 60 ps of hold at FF, 1% lost more than 11.5 ps
# and none more than 35.0 ps (scripts/hold_loss.py,
# runs/top-20/top-22_hold_loss.txt), the largest from clock shifts. The
# margin before routing is that 99th percentile, and the hold ECOs on the
# routed top take the rest with their own 8 ps. A margin of 25 ps runs
# hold repair after the tree out of buffers (RSZ-0060).
TOP_HOLD_MARGIN     := 12

top-cts: top-place
	$(TOP_STAGE) 4_cts --inputs $(TOP_BUILD)/3_place.odb flow/top/cts.tcl flow/top/tile_branch.tcl flow/top/scan_tree.tcl \
		flow/common/scan.tcl flow/top/reports.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts_branch_steps.txt -- \
		$(TOP_RUN)/cts.tcl RUN_LOG_NAME_STEM=4_cts TOP_CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
		TOP_CTS_BUFFERS='$(TOP_CTS_BUFFERS)' TOP_CTS_CLUSTER='$(TOP_CTS_CLUSTER)' \
		TOP_SRAM_LEAD=$(TOP_SRAM_LEAD) TOP_CTS_TAP_BUFFER=$(TOP_CTS_TAP_BUFFER) TOP_CTS_TAP_ROUNDS=$(TOP_CTS_TAP_ROUNDS) TOP_SRAM_REACH=$(TOP_SRAM_REACH) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
		TOP_GATE_EARLY=$(TOP_GATE_EARLY) TOP_GATE_LATE=$(TOP_GATE_LATE) TOP_GATE_LATE_MIN=$(TOP_GATE_LATE_MIN) TOP_GATE_REACH=$(TOP_GATE_REACH) TOP_CLOCK_WIRE=$(TOP_CLOCK_WIRE) TOP_GATE_DELAYS='$(TOP_GATE_DELAYS)' TOP_GATE_MAX_BUFFERS=$(TOP_GATE_MAX_BUFFERS) TOP_GATE_BUFFER=$(TOP_GATE_BUFFER) \
		TOP_TILE_ROOT_BUFFER=$(TOP_TILE_ROOT_BUFFER) TOP_TILE_BRANCH_BUFFER=$(TOP_TILE_BRANCH_BUFFER) \
		TOP_TILE_PIN_BUFFER=$(TOP_TILE_PIN_BUFFER) TOP_TILE_PIN_SIDE=$(TOP_TILE_PIN_SIDE) \
		TOP_TILE_DELAY_BUFFER=$(TOP_TILE_DELAY_BUFFER) TOP_TILE_DELAY_STAGES=$(TOP_TILE_DELAY_STAGES) TOP_TILE_TRUNK=$(TOP_TILE_TRUNK) \
		TOP_TILE_OFFSET=$(TOP_TILE_OFFSET) TOP_TILE_BALANCE_SIZES='$(TOP_TILE_BALANCE_SIZES)' $(TOP_TILE_WINDOWS)

# HOLD REPAIR BY CLASS AND TILE BOUNDARY
# The hold buffers that the tree stage and global routing added, counted by
# the class of their paths, and each tile's clock offset and boundary slack
# after the tree and after its repair. Both read databases only, on one
# thread.
TOP_ANALYSIS_TCL := flow/top/open.tcl flow/top/reports.tcl flow/common/liberty.tcl flow/top/config.mk $(TOP_SDC) $(TOP_TILE_VIEWS)

.PHONY: top-hold-classes top-boundary

top-hold-classes: top-global-route
	$(TOP_STAGE) 4_cts_hold_classes --inputs $(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/4_cts.odb flow/top/hold_classes.tcl \
		$(TOP_ANALYSIS_TCL) --outputs $(TOP_BUILD)/reports/4_cts_hold_classes.rpt -- \
		$(TOP_RUN)/hold_classes.tcl RUN_LOG_NAME_STEM=4_cts_hold_classes NUM_CORES=1 \
		TOP_CLASS_BEFORE=4_1_cts TOP_CLASS_AFTER=4_cts
	$(TOP_STAGE) 5_1_grt_hold_classes --inputs $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_1_grt.odb flow/top/hold_classes.tcl \
		$(TOP_ANALYSIS_TCL) --outputs $(TOP_BUILD)/reports/5_1_grt_hold_classes.rpt -- \
		$(TOP_RUN)/hold_classes.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_classes NUM_CORES=1 \
		TOP_CLASS_BEFORE=4_cts TOP_CLASS_AFTER=5_1_grt

top-boundary: top-cts
	$(TOP_STAGE) 4_1_cts_boundary --inputs $(TOP_BUILD)/4_1_cts.odb flow/top/boundary.tcl $(TOP_ANALYSIS_TCL) \
		--outputs $(TOP_BUILD)/reports/4_1_cts_boundary.rpt -- \
		$(TOP_RUN)/boundary.tcl RUN_LOG_NAME_STEM=4_1_cts_boundary NUM_CORES=1 \
		TOP_BOUNDARY_STEM=4_1_cts TOP_BOUNDARY_PARASITICS=placement
	$(TOP_STAGE) 4_cts_boundary --inputs $(TOP_BUILD)/4_cts.odb flow/top/boundary.tcl $(TOP_ANALYSIS_TCL) \
		--outputs $(TOP_BUILD)/reports/4_cts_boundary.rpt -- \
		$(TOP_RUN)/boundary.tcl RUN_LOG_NAME_STEM=4_cts_boundary NUM_CORES=1 \
		TOP_BOUNDARY_STEM=4_cts TOP_BOUNDARY_PARASITICS=placement

# ROUTING
# The M5 to M7 straps already take about a fifth of those layers, so the
# router keeps a capacity reduction of 20% on top of them. The lower
# layers, which also give the pins their access, are reduced more: with
# 20% there the detailed router left most of its markers on M2 to M4 in
# the spine where global routing had found no overflow (runs/top-11.rst).
TOP_GRT_ADJUSTMENT := M2 0.50 M3 0.40 M4 0.30 M5 0.20 M6 0.20 M7 0.20
TOP_GRT_ITERATIONS := 10

top-global-route: top-cts
	$(TOP_STAGE) 5_1_grt --inputs $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts_branch_steps.txt flow/top/global_route.tcl flow/top/tile_branch.tcl flow/top/reports.tcl \
		$(TOP_COMMON_TCL) --outputs $(TOP_BUILD)/5_1_grt.odb -- \
		$(TOP_RUN)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt TOP_GRT_ADJUSTMENT='$(TOP_GRT_ADJUSTMENT)' TOP_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) \
		TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_SLEW_MARGIN=$(TOP_SLEW_MARGIN) $(TOP_TILE_WINDOWS) \
		TOP_TILE_OFFSET=$(TOP_TILE_OFFSET)

# Detailed routing runs on twelve threads, and nothing large beside it: its
# first iteration takes about 50 min on six. TOP_DRT_END_ITER caps the
# iterations, counted from zero.
TOP_DRT_END_ITER := 30
TOP_ROUTE_THREADS := 12

top-route: top-global-route
	$(TOP_STAGE) 5_2_route --inputs $(TOP_BUILD)/5_1_grt.odb flow/top/detail_route.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_route.odb -- \
		$(TOP_RUN)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) \
		NUM_CORES=$(TOP_ROUTE_THREADS)

# FINAL DATABASE, NETLIST AND GDS
# The tiles' cells come from the tile's own GDS. The SRAM has no layout in
# the kit and stays a black box.
TOP_TILE_GDS ?= build/tile/6_final.gds

# SLVT SWAPS ON THE ROUTED TOP
# LVT cells on paths below TOP_SWAP_SETUP_TARGET ps of setup slack become
# their SLVT twins where every hold path through them keeps
# TOP_SWAP_HOLD_MARGIN ps, the flow's hold margin. The wires stay.
TOP_SWAP_SETUP_TARGET := 10
TOP_SWAP_HOLD_MARGIN  := 10

top-swap: top-route
	$(TOP_STAGE) 5_3_swap --inputs $(TOP_BUILD)/5_route.odb flow/top/vt_swap.tcl flow/common/vt_swap.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_3_swap.odb -- \
		$(TOP_RUN)/vt_swap.tcl RUN_LOG_NAME_STEM=5_3_swap \
		TOP_SWAP_SETUP_TARGET=$(TOP_SWAP_SETUP_TARGET) TOP_SWAP_HOLD_MARGIN=$(TOP_SWAP_HOLD_MARGIN)

# CLOCK, SLEW AND HOLD ECO ON THE ROUTED TOP
# flow/top/eco.tcl, on the swap stage's extraction at the slow, typical and
# fast corners. Each new cell stands beside a pin whose net keeps its
# extracted wire, so that each change is measured on the extraction (the
# resizer's own repairs run on nets without parasitics, EST-0027):
# - register clock pins over TOP_ECO_CLOCK_SLEW ps at the slow corner and
#   TOP_ECO_CLOCK_REACH um or more from their driver get a
#   TOP_ECO_CLOCK_BUFFER halfway. The limit is 60 ps at TT. Where the wire
#   rather than the driver sets the slew, SS reads barely more than TT, so
#   the trigger is the TT limit less 3 ps for the ECO's own route, read at
#   SS, which bounds TT (runs/top-25.rst). A pin 15 um from its leaf
#   buffer has read 60.1 ps at TT, so the reach is 10 um (runs/top-18.rst).
#   A tile's clock pin over TOP_ECO_TILE_CLOCK_SLEW ps at SS gets one too
#   while setup keeps its margin, since a slow tile clock pin costs hold
#   inside the tile (design review F19). A clock-slew buffer stays
#   only while the port registers keep within TOP_ECO_PORT_GUARD ps of the
#   mean, or no further out than before it;
# - clock gates move past delay or tree buffers, or get a delay buffer, one
#   change at a time, until the port registers lie within
#   TOP_ECO_PORT_SKEW ps of the mean at every corner (at most
#   TOP_ECO_GATE_ROUNDS changes; the limit is 50), and only between nets
#   of at most TOP_ECO_MOVE_SPAN um, since a net whose pins change is routed
#   again as a whole;
# - data pins over TOP_ECO_SLEW ps get a TOP_ECO_SLEW_BUFFER beside the
#   driver, or halfway to them from a strong driver or beyond
#   TOP_ECO_REPEATER_REACH um (the limit is 320);
# - hold endpoints below TOP_ECO_HOLD_MARGIN ps at TOP_ECO_HOLD_CORNERS get
#   TOP_ECO_HOLD_BUFFER cells beside their pins while setup keeps
#   TOP_ECO_SETUP_MARGIN ps, for at most TOP_ECO_HOLD_ROUNDS rounds.
# Only the new cells' and changed nets' wires are routed again, for at most
# TOP_ECO_DRT_END_ITER iterations counted from zero.
TOP_ECO_SETUP_MARGIN   := 5
TOP_ECO_HOLD_MARGIN    := 8
TOP_ECO_HOLD_CORNERS   := slow typ fast
TOP_ECO_HOLD_ROUNDS    := 8
TOP_ECO_HOLD_BUFFER    := BUFx2_ASAP7_75t_L
TOP_ECO_SKEW_BUFFERS   := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
TOP_ECO_PORT_SKEW      := 35
TOP_ECO_PORT_GUARD     := 45
TOP_ECO_GATE_ROUNDS    := 6
TOP_ECO_MOVE_SPAN      := 20
TOP_ECO_CLOCK_SLEW     := 57
TOP_ECO_CLOCK_REACH    := 10
TOP_ECO_TILE_CLOCK_SLEW := 90
TOP_ECO_CLOCK_BUFFER   := BUFx8_ASAP7_75t_L
TOP_ECO_SLEW           := 290
TOP_ECO_SLEW_BUFFER    := BUFx6f_ASAP7_75t_L
TOP_ECO_REPEATER_REACH := 150
TOP_ECO_DRT_END_ITER   := 5
# The first ECO also sets the tiles' clock offset on the extraction
# (flow/top/eco.tcl, step 0): at most TOP_ECO_TILE_TRIM_ROUNDS threshold
# swaps of branch buffers in each of its two passes and
# TOP_ECO_TILE_STAGE_ROUNDS delay-stage changes at the clk port; the tile
# trim (below) sets them again on the last route's extraction. A port
# register behind no clock gate that lies off the mean gets a tap from one
# of the TOP_ECO_REHANG_CANDIDATES nearest ungated clock nets within
# TOP_ECO_REHANG_REACH um.
TOP_ECO_TILE_TRIM_ROUNDS    := 6
TOP_ECO_TILE_STAGE_ROUNDS   := 4
TOP_ECO_REHANG_REACH        := 150
TOP_ECO_REHANG_CANDIDATES   := 8
TOP_TILE_LIB_TYP       ?= build/tile/fse_tile_typ.lib
TOP_ECO_TCL            := flow/top/eco_common.tcl flow/top/reports.tcl
TOP_ECO_VARS = CORNERS='slow typ fast' \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(abspath $(TOP_TILE_LIB_TYP))' \
	TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	TOP_ECO_HOLD_CORNERS='$(TOP_ECO_HOLD_CORNERS)' TOP_ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS) \
	TOP_ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) TOP_ECO_SKEW_BUFFERS='$(TOP_ECO_SKEW_BUFFERS)' \
	TOP_ECO_PORT_SKEW=$(TOP_ECO_PORT_SKEW) TOP_ECO_PORT_GUARD=$(TOP_ECO_PORT_GUARD) TOP_ECO_GATE_ROUNDS=$(TOP_ECO_GATE_ROUNDS) TOP_ECO_MOVE_SPAN=$(TOP_ECO_MOVE_SPAN) \
	TOP_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) TOP_ECO_CLOCK_REACH=$(TOP_ECO_CLOCK_REACH) TOP_ECO_TILE_CLOCK_SLEW=$(TOP_ECO_TILE_CLOCK_SLEW) \
	TOP_ECO_CLOCK_BUFFER=$(TOP_ECO_CLOCK_BUFFER) TOP_ECO_SLEW=$(TOP_ECO_SLEW) \
	TOP_ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) TOP_ECO_REPEATER_REACH=$(TOP_ECO_REPEATER_REACH) \
	TOP_ECO_TILE_TRIM_ROUNDS=$(TOP_ECO_TILE_TRIM_ROUNDS) \
	TOP_ECO_TILE_STAGE_ROUNDS=$(TOP_ECO_TILE_STAGE_ROUNDS) TOP_ECO_REHANG_REACH=$(TOP_ECO_REHANG_REACH) \
	TOP_ECO_REHANG_CANDIDATES=$(TOP_ECO_REHANG_CANDIDATES) $(TOP_TILE_WINDOWS)

top-eco: top-swap
	$(TOP_STAGE) 5_4_eco --inputs $(TOP_BUILD)/5_3_swap.odb $(TOP_BUILD)/5_3_swap.spef flow/top/eco.tcl $(TOP_ECO_TCL) \
		$(TOP_COMMON_TCL) $(TOP_TILE_LIB_TYP) --outputs $(TOP_BUILD)/5_4_eco_placed.odb $(TOP_BUILD)/5_4_eco_placed.swaps -- \
		$(TOP_RUN)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_VARS)
	$(TOP_STAGE) 5_5_eco_route --inputs $(TOP_BUILD)/5_4_eco_placed.odb $(TOP_BUILD)/5_4_eco_placed.swaps $(TOP_BUILD)/5_3_swap.odb flow/top/eco_route.tcl flow/top/eco_route.sh $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_5_eco.odb -- \
		bash flow/top/eco_route.sh $(TOP_BUILD)/reports/5_5_no_access.txt \
		$(TOP_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route TOP_ECO_NO_ACCESS=$(abspath $(TOP_BUILD))/reports/5_5_no_access.txt TOP_ECO_ROUTE_FROM=5_4_eco_placed TOP_ECO_ROUTE_BASE=5_3_swap TOP_ECO_ROUTE_STEM=5_5 \
		TOP_ECO_DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) NUM_CORES=$(TOP_ROUTE_THREADS)

# HOLD ECO ON THE FIRST ECO'S ROUTE
# The first ECO's clock moves put new wires on tree nets that its extraction
# could not see, and its route costs hold (runs/top-17.rst). Its routed
# database is extracted again (5_6_eco), hold is repaired beside
# the endpoints on that extraction with the first ECO's margins and cells,
# and the route may run to TOP_ECO2_DRT_END_ITER iterations.
TOP_ECO2_DRT_END_ITER := 20

top-eco-hold: top-eco
	$(TOP_STAGE) 5_6_eco_extract --inputs $(TOP_BUILD)/5_5_eco.odb flow/top/eco_extract.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_6_eco.spef -- \
		$(TOP_RUN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract TOP_ECO_EXTRACT_FROM=5_5_eco TOP_ECO_EXTRACT_TO=5_6_eco
	$(TOP_STAGE) 5_7_eco_hold --inputs $(TOP_BUILD)/5_5_eco.odb $(TOP_BUILD)/5_6_eco.spef flow/top/eco_hold.tcl $(TOP_ECO_TCL) \
		$(TOP_COMMON_TCL) $(TOP_TILE_LIB_TYP) --outputs $(TOP_BUILD)/5_7_eco_placed.odb $(TOP_BUILD)/5_7_eco_placed.swaps -- \
		$(TOP_RUN)/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_eco_hold $(TOP_ECO_VARS)
	$(TOP_STAGE) 5_8_eco_hold_route --inputs $(TOP_BUILD)/5_7_eco_placed.odb $(TOP_BUILD)/5_7_eco_placed.swaps $(TOP_BUILD)/5_5_eco.odb flow/top/eco_route.tcl flow/top/eco_route.sh $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_8_eco.odb -- \
		bash flow/top/eco_route.sh $(TOP_BUILD)/reports/5_8_no_access.txt \
		$(TOP_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=5_8_eco_hold_route TOP_ECO_NO_ACCESS=$(abspath $(TOP_BUILD))/reports/5_8_no_access.txt TOP_ECO_ROUTE_FROM=5_7_eco_placed TOP_ECO_ROUTE_BASE=5_5_eco TOP_ECO_ROUTE_STEM=5_8 \
		TOP_ECO_DRT_END_ITER=$(TOP_ECO2_DRT_END_ITER) NUM_CORES=$(TOP_ROUTE_THREADS)

# TILE PIN ECO ON THE HOLD ECO'S ROUTE
# Where the tile's view and the flat netlist part ways at the tile's pins
# (design review F18 and F19, flow/top/eco_tile.tcl), each tile clk pin
# over TOP_ECO3_TILE_CLOCK_SLEW ps at SS gets its driver
# TOP_ECO3_TILE_SIDE um beside it, and the buffers and inverters that
# drive a tile input over TOP_ECO3_TILE_INPUT_SLEW ps at SS become SLVT.
# The tile's own sign-off drives its pins with a BUFx4 (about 35 ps at SS
# into the 12.7 fF clk pin).
TOP_ECO3_TILE_CLOCK_SLEW := 50
TOP_ECO3_TILE_INPUT_SLEW := 200
TOP_ECO3_TILE_SIDE       := 3

top-eco-tile: top-eco-hold
	$(TOP_STAGE) 5_9_eco_extract --inputs $(TOP_BUILD)/5_8_eco.odb flow/top/eco_extract.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_9_eco.spef -- \
		$(TOP_RUN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_eco_extract TOP_ECO_EXTRACT_FROM=5_8_eco TOP_ECO_EXTRACT_TO=5_9_eco
	$(TOP_STAGE) 5_10_eco_tile --inputs $(TOP_BUILD)/5_8_eco.odb $(TOP_BUILD)/5_9_eco.spef flow/top/eco_tile.tcl $(TOP_ECO_TCL) \
		$(TOP_COMMON_TCL) $(TOP_TILE_LIB_TYP) --outputs $(TOP_BUILD)/5_10_eco_placed.odb $(TOP_BUILD)/5_10_eco_placed.swaps -- \
		$(TOP_RUN)/eco_tile.tcl RUN_LOG_NAME_STEM=5_10_eco_tile $(TOP_ECO_VARS) \
		TOP_ECO3_TILE_CLOCK_SLEW=$(TOP_ECO3_TILE_CLOCK_SLEW) TOP_ECO3_TILE_INPUT_SLEW=$(TOP_ECO3_TILE_INPUT_SLEW) \
		TOP_ECO3_TILE_SIDE=$(TOP_ECO3_TILE_SIDE)
	$(TOP_STAGE) 5_11_eco_tile_route --inputs $(TOP_BUILD)/5_10_eco_placed.odb $(TOP_BUILD)/5_10_eco_placed.swaps $(TOP_BUILD)/5_8_eco.odb flow/top/eco_route.tcl flow/top/eco_route.sh $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_11_eco.odb -- \
		bash flow/top/eco_route.sh $(TOP_BUILD)/reports/5_11_no_access.txt \
		$(TOP_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=5_11_eco_tile_route TOP_ECO_NO_ACCESS=$(abspath $(TOP_BUILD))/reports/5_11_no_access.txt TOP_ECO_ROUTE_FROM=5_10_eco_placed TOP_ECO_ROUTE_BASE=5_8_eco TOP_ECO_ROUTE_STEM=5_11 \
		TOP_ECO_DRT_END_ITER=$(TOP_ECO2_DRT_END_ITER) NUM_CORES=$(TOP_ROUTE_THREADS)

# TILE TRIM ON THE THIRD ECO'S ROUTE
# The tiles' clock offsets are set on the extraction of the last route, the
# third ECO's (5_12_eco), since any route before it can change what couples
# onto the branch's long nets. flow/top/eco_trim.tcl swaps branch buffers
# and the delay stages ahead of the register tree to their Vt twins, up to
# TOP_TRIM_ROUNDS swaps in each of its two passes, toward the centres of the
# tile SDC's windows, while setup and hold keep the ECOs' margins. It writes
# the routed database with the swaps made; nothing is routed, so the
# offsets that it measures are the final database's.
# Each tile is placed by the mean clock arrival at its registers, which its
# SDC counts the port budgets from: the tile's measured mean latency
# (flow/tile/latency.tcl) after the arrival at its clk pin.
TOP_TRIM_ROUNDS := 12
TOP_TILE_LATENCY_SLOW ?= build/tile/fse_tile_latency_slow.txt
TOP_TILE_LATENCY_FAST ?= build/tile/fse_tile_latency_fast.txt
TOP_TILE_LATENCY = TOP_TILE_LATENCY_SLOW=$(abspath $(TOP_TILE_LATENCY_SLOW)) TOP_TILE_LATENCY_FAST=$(abspath $(TOP_TILE_LATENCY_FAST))

top-eco-trim: top-eco-tile
	$(TOP_STAGE) 5_12_eco_extract --inputs $(TOP_BUILD)/5_11_eco.odb flow/top/eco_extract.tcl $(TOP_COMMON_TCL) \
		--outputs $(TOP_BUILD)/5_12_eco.spef -- \
		$(TOP_RUN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_12_eco_extract TOP_ECO_EXTRACT_FROM=5_11_eco TOP_ECO_EXTRACT_TO=5_12_eco
	$(TOP_STAGE) 5_13_eco_trim --inputs $(TOP_BUILD)/5_11_eco.odb $(TOP_BUILD)/5_12_eco.spef flow/top/eco_trim.tcl flow/top/eco.tcl flow/top/tile_latency.tcl \
		$(TOP_ECO_TCL) $(TOP_COMMON_TCL) $(TOP_TILE_LIB_TYP) $(TOP_TILE_LATENCY_SLOW) $(TOP_TILE_LATENCY_FAST) --outputs $(TOP_BUILD)/5_13_eco.odb $(TOP_BUILD)/reports/5_13_eco_trim_tiles.rpt -- \
		$(TOP_RUN)/eco_trim.tcl RUN_LOG_NAME_STEM=5_13_eco_trim $(TOP_ECO_VARS) TOP_TRIM_ROUNDS=$(TOP_TRIM_ROUNDS) $(TOP_TILE_LATENCY)

top-final: top-eco-trim
	$(TOP_STAGE) 6_final --inputs $(TOP_BUILD)/5_13_eco.odb flow/top/final.tcl flow/top/reports.tcl flow/top/tile_latency.tcl $(TOP_COMMON_TCL) \
		$(TOP_TILE_LATENCY_SLOW) $(TOP_TILE_LATENCY_FAST) \
		--outputs $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_RESULTS)/6_final.def -- \
		$(TOP_RUN)/final.tcl RUN_LOG_NAME_STEM=6_final $(TOP_TILE_WINDOWS) $(TOP_TILE_LATENCY)

top-gds: top-final
	$(TOP_STAGE) 6_gds --inputs $(TOP_RESULTS)/6_final.def $(TOP_TILE_GDS) --outputs $(TOP_BUILD)/6_final.gds -- \
		bash -c "rm -f $(TOP_RESULTS)/6_1_merged.gds && \
		$(TOP_RUN_GDS) do-klayout_tech do-klayout do-gds-merged && \
		cp $(TOP_RESULTS)/6_1_merged.gds $(TOP_BUILD)/6_final.gds"

TOP_RUN_GDS = $(TOP_ORFS) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	ADDITIONAL_GDS=$(abspath $(TOP_TILE_GDS)) GDS_ALLOW_EMPTY=fakeram7_64x256

top-route-image: top-final
	QT_QPA_PLATFORM=offscreen $(TOP_RUN)/image.tcl RUN_LOG_NAME_STEM=route_image \
		TOP_IMAGE_SOURCE=6_final TOP_IMAGE=$(CURDIR)/runs/fse_top_route.png
