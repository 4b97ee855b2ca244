# TILE FLOW
# Synthesis is ORFS's. Floorplan, power grid and placement are the Tcl stages
# in flow/tile, run by openroad through ORFS's run target, so that they see
# the platform's settings. A stage runs again only when the content of one of
# its inputs has changed.

TILE_BUILD   ?= build/tile
TILE_THREADS := 8
TILE_VERILOG ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fse_tile.json"))["files"]))')
TILE_SDC     := constraints/fse_tile.sdc

# The platform sets DONT_USE_CELLS with '=', so it is given here. DFFHQx4 has
# no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(abspath $(TILE_BUILD)) \
	NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	TILE_ROOT=$(CURDIR) \
	TILE_BUILD=$(abspath $(TILE_BUILD)) \
	TILE_VERILOG='$(abspath $(TILE_VERILOG))'
TILE_RESULTS = $(TILE_BUILD)/results/asap7/fse_tile/base
TILE_STAGE = $(PYTHON) flow/common/stage.py --stamps $(TILE_BUILD)/stamps
TILE_RUN = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile

# Register buses in bit slices: the flux and curl registers and the new
# potential share the slices, and the update's output registers stand beside
# the tout_data pins that they drive. Synthesis names the registers that
# drive a module output after that output (curl, a_out).
TILE_SLICES ?= {*u_flux.east_flux_q\[*} {*u_flux.angular_flux_q\[*} {*u_flux.outer_flux_q\[*} \
	{*u_flux.inner_flux_q\[*} {*u_flux.curl\[*} {*u_update.a_new_q\[*} \
	{*u_update.a_out\[* tout_data 0} {*u_update.flux_out\[* tout_data 64} {*u_update.torque_out\[* tout_data 111}

TILE_COMMON_TCL := flow/common/liberty.tcl flow/common/checks.tcl flow/tile/open.tcl flow/tile/config.mk $(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-ci tile-image
.PHONY: tile-cts tile-global-route tile-route tile-drc-repair tile-eco tile-final tile-gds tile-views tile-views-cts tile-latency tile-route-image

tile-synth:
	$(TILE_STAGE) 1_synth --inputs $(TILE_VERILOG) flow/tile/config.mk \
		--outputs $(TILE_BUILD)/1_synth.v -- \
		bash -c "rm -f $(TILE_RESULTS)/1_* && $(TILE_ORFS) $(abspath $(TILE_RESULTS))/1_2_yosys.v && \
		cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v"
	$(PYTHON) scripts/slvt_share.py $(TILE_BUILD)/1_synth.v

tile-floorplan: tile-synth
	$(TILE_STAGE) 2_1_floorplan --inputs $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl flow/common/scan.tcl \
		$(TILE_COMMON_TCL) --outputs $(TILE_BUILD)/2_1_floorplan.odb -- \
		$(TILE_RUN)/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan
	$(TILE_STAGE) 2_2_pdn --inputs $(TILE_BUILD)/2_1_floorplan.odb flow/tile/pdn.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/2_floorplan.odb -- \
		$(TILE_RUN)/pdn.tcl RUN_LOG_NAME_STEM=2_2_pdn

tile-global-place: tile-floorplan
	$(TILE_STAGE) 3_1_global_place --inputs $(TILE_BUILD)/2_floorplan.odb flow/tile/global_place.tcl \
		flow/common/scan.tcl flow/common/slices.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/3_1_global_place.odb -- \
		$(TILE_RUN)/global_place.tcl RUN_LOG_NAME_STEM=3_1_global_place TILE_SLICES='$(TILE_SLICES)'

tile-place: tile-global-place
	$(TILE_STAGE) 3_2_place --inputs $(TILE_BUILD)/3_1_global_place.odb flow/tile/place.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.v -- \
		$(TILE_RUN)/place.tcl RUN_LOG_NAME_STEM=3_2_place
	$(PYTHON) scripts/slvt_share.py $(TILE_BUILD)/3_place.v

tile-ci: tile-place

tile-image: tile-place
	QT_QPA_PLATFORM=offscreen $(TILE_RUN)/image.tcl RUN_LOG_NAME_STEM=image TILE_IMAGE=$(CURDIR)/runs/fse_tile_place.png

# CLOCK TREE
# LVT buffers, so that the tree has the flops' flavour. Clusters of at most
# 20 sinks within 40 um give each clock gate's registers their own buffers.
# Hold is repaired with a margin of 8 ps at both corners: the detailed route
# of the first build with the window budgets took 6.1 ps from an internal
# scan link (update_valid_q[1]), 1.1 ps more than the 5 ps margin then.
TILE_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
TILE_CTS_BUFFERS     := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TILE_CTS_CLUSTER     := 20 40
TILE_HOLD_MARGIN     := 8
TILE_PIN_STRIP       := 10

tile-cts: tile-place
	$(TILE_STAGE) 4_cts --inputs $(TILE_BUILD)/3_place.odb flow/tile/cts.tcl flow/tile/reports.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/4_cts.odb -- \
		$(TILE_RUN)/cts.tcl RUN_LOG_NAME_STEM=4_cts TILE_CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) \
		TILE_CTS_BUFFERS='$(TILE_CTS_BUFFERS)' TILE_CTS_CLUSTER='$(TILE_CTS_CLUSTER)' \
		TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN) TILE_PIN_STRIP=$(TILE_PIN_STRIP)

# ROUTING
# With the platform's 25% capacity reduction the hold-buffered inputs
# overflowed beside the pins, while the tile used under a third of its
# tracks. 15% routes them.
TILE_GRT_ADJUSTMENT := 0.15

tile-global-route: tile-cts
	$(TILE_STAGE) 5_1_grt --inputs $(TILE_BUILD)/4_cts.odb flow/tile/global_route.tcl flow/tile/reports.tcl \
		$(TILE_COMMON_TCL) --outputs $(TILE_BUILD)/5_1_grt.odb -- \
		$(TILE_RUN)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt TILE_GRT_ADJUSTMENT=$(TILE_GRT_ADJUSTMENT) \
		TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN)

TILE_DRT_END_ITER   := 20

tile-route: tile-global-route
	$(TILE_STAGE) 5_2_route --inputs $(TILE_BUILD)/5_1_grt.odb flow/tile/detail_route.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/5_route.odb -- \
		$(TILE_RUN)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route TILE_DRT_END_ITER=$(TILE_DRT_END_ITER)

# Cells around the markers that detailed routing leaves are spread and
# their nets routed again.
tile-drc-repair: tile-route
	$(TILE_STAGE) 5_3_drc_repair --inputs $(TILE_BUILD)/5_route.odb flow/tile/drc_repair.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/5_3_route.odb -- \
		$(TILE_RUN)/drc_repair.tcl RUN_LOG_NAME_STEM=5_3_drc_repair TILE_DRT_END_ITER=$(TILE_DRT_END_ITER)

# ECO ON THE ROUTED TILE
# LVT cells on the setup-failing paths, hold buffers first, become SLVT
# where every hold path through them keeps TILE_ECO_HOLD_MARGIN ps of slack,
# until each path has TILE_ECO_SETUP_TARGET ps of setup slack. The routing
# stays as it is.
TILE_ECO_SETUP_TARGET := 12
TILE_ECO_HOLD_MARGIN  := 15

tile-eco: tile-drc-repair
	$(TILE_STAGE) 5_4_eco --inputs $(TILE_BUILD)/5_3_route.odb flow/tile/eco.tcl flow/common/vt_swap.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/5_4_eco.odb -- \
		$(TILE_RUN)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		TILE_ECO_SETUP_TARGET=$(TILE_ECO_SETUP_TARGET) TILE_ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN)

# FINAL DATABASE, NETLIST AND GDS
tile-final: tile-eco
	$(TILE_STAGE) 6_final --inputs $(TILE_BUILD)/5_4_eco.odb flow/tile/final.tcl flow/tile/reports.tcl \
		flow/tile/physical.tcl $(TILE_COMMON_TCL) \
		--outputs $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef $(TILE_RESULTS)/6_final.def -- \
		$(TILE_RUN)/final.tcl RUN_LOG_NAME_STEM=6_final

tile-gds: tile-final
	$(TILE_STAGE) 6_gds --inputs $(TILE_RESULTS)/6_final.def --outputs $(TILE_BUILD)/6_final.gds -- \
		bash -c "rm -f $(TILE_RESULTS)/6_1_merged.gds && \
		$(TILE_ORFS) do-klayout_tech do-klayout do-gds-merged && \
		cp $(TILE_RESULTS)/6_1_merged.gds $(TILE_BUILD)/6_final.gds"

# VIEWS FOR THE TOP
# One session for each corner.
TILE_VIEW_INPUTS = $(TILE_BUILD)/6_final.odb flow/tile/views.tcl flow/common/checks.tcl flow/tile/config.mk $(TILE_SDC)

tile-views: tile-gds
	$(TILE_STAGE) 7_views_slow --inputs $(TILE_VIEW_INPUTS) \
		--outputs $(TILE_BUILD)/fse_tile_slow.lib $(TILE_BUILD)/fse_tile_slow.spef $(TILE_BUILD)/fse_tile.lef -- \
		$(TILE_RUN)/views.tcl RUN_LOG_NAME_STEM=7_views_slow TILE_VIEW_CORNER=slow
	$(TILE_STAGE) 7_views_typ --inputs $(TILE_VIEW_INPUTS) \
		--outputs $(TILE_BUILD)/fse_tile_typ.lib $(TILE_BUILD)/fse_tile_typ.spef -- \
		$(TILE_RUN)/views.tcl RUN_LOG_NAME_STEM=7_views_typ TILE_VIEW_CORNER=typ
	$(TILE_STAGE) 7_views_fast --inputs $(TILE_VIEW_INPUTS) \
		--outputs $(TILE_BUILD)/fse_tile_fast.lib $(TILE_BUILD)/fse_tile_fast.spef -- \
		$(TILE_RUN)/views.tcl RUN_LOG_NAME_STEM=7_views_fast TILE_VIEW_CORNER=fast

# CLOCK LATENCY FOR THE TOP
# The mean clock arrival at the tile's registers after its clk pin, one
# session a corner (flow/tile/latency.tcl), from which the top's tile trim
# and final report place each tile against the offset windows.
TILE_LATENCY_INPUTS = $(TILE_BUILD)/6_final.odb flow/tile/latency.tcl flow/common/checks.tcl flow/tile/config.mk $(TILE_SDC)

tile-latency: tile-views
	$(TILE_STAGE) 7_latency_slow --inputs $(TILE_LATENCY_INPUTS) $(TILE_BUILD)/fse_tile_slow.spef \
		--outputs $(TILE_BUILD)/fse_tile_latency_slow.txt -- \
		$(TILE_RUN)/latency.tcl RUN_LOG_NAME_STEM=7_latency_slow TILE_LATENCY_CORNER=slow
	$(TILE_STAGE) 7_latency_fast --inputs $(TILE_LATENCY_INPUTS) $(TILE_BUILD)/fse_tile_fast.spef \
		--outputs $(TILE_BUILD)/fse_tile_latency_fast.txt -- \
		$(TILE_RUN)/latency.tcl RUN_LOG_NAME_STEM=7_latency_fast TILE_LATENCY_CORNER=fast

# Early views from the clock-tree database, for the top's clock tree and
# routing while the tile is still being routed. The abstract blocks M1 to M5
# whole, as the routed tile's does.
TILE_EARLY_VIEWS := $(TILE_BUILD)/cts_views
TILE_EARLY_VIEW_INPUTS = $(TILE_BUILD)/4_cts.odb flow/tile/views.tcl flow/common/checks.tcl flow/tile/config.mk $(TILE_SDC)

tile-views-cts: tile-cts
	$(TILE_STAGE) 7_cts_views_slow --inputs $(TILE_EARLY_VIEW_INPUTS) \
		--outputs $(TILE_EARLY_VIEWS)/fse_tile_slow.lib $(TILE_EARLY_VIEWS)/fse_tile.lef -- \
		$(TILE_RUN)/views.tcl RUN_LOG_NAME_STEM=7_cts_views_slow TILE_VIEW_CORNER=slow \
		TILE_VIEW_SOURCE=4_cts TILE_VIEW_DIR=$(abspath $(TILE_EARLY_VIEWS))
	$(TILE_STAGE) 7_cts_views_typ --inputs $(TILE_EARLY_VIEW_INPUTS) \
		--outputs $(TILE_EARLY_VIEWS)/fse_tile_typ.lib -- \
		$(TILE_RUN)/views.tcl RUN_LOG_NAME_STEM=7_cts_views_typ TILE_VIEW_CORNER=typ \
		TILE_VIEW_SOURCE=4_cts TILE_VIEW_DIR=$(abspath $(TILE_EARLY_VIEWS))
	$(TILE_STAGE) 7_cts_views_fast --inputs $(TILE_EARLY_VIEW_INPUTS) \
		--outputs $(TILE_EARLY_VIEWS)/fse_tile_fast.lib -- \
		$(TILE_RUN)/views.tcl RUN_LOG_NAME_STEM=7_cts_views_fast TILE_VIEW_CORNER=fast \
		TILE_VIEW_SOURCE=4_cts TILE_VIEW_DIR=$(abspath $(TILE_EARLY_VIEWS))

tile-route-image: tile-final
	QT_QPA_PLATFORM=offscreen $(TILE_RUN)/image.tcl RUN_LOG_NAME_STEM=route_image \
		TILE_IMAGE_SOURCE=6_final TILE_IMAGE=$(CURDIR)/runs/fse_tile_route.png
