# TOP FLOW
# The Tcl stages run through ORFS's run target, so that they see the
# platform's settings. The tile enters as a macro, through the abstract and
# timing views of the tile flow.

TOP_BUILD   ?= build/top
TOP_THREADS := 4
TOP_VERILOG ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fse_top.json"))["files"]))')
TOP_SDC     := constraints/fse_top.sdc

TOP_TILE_LEF      ?= build/tile/fse_tile.lef
TOP_TILE_LIB_SLOW ?= build/tile/fse_tile_slow.lib
TOP_TILE_LIB_FAST ?= build/tile/fse_tile_fast.lib
TOP_TILE_VIEWS    := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

# The platform sets DONT_USE_CELLS with '=', so it is given here. DFFHQx4 has
# no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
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

.PHONY: top-synth top-floorplan top-place top-bumps top-image top-ci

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

top-place: top-floorplan
	$(TOP_STAGE) 3_place --inputs $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/common/scan.tcl \
		$(TOP_COMMON_TCL) --outputs $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.v -- \
		$(TOP_RUN)/place.tcl RUN_LOG_NAME_STEM=3_place
	$(PYTHON) scripts/slvt_share.py $(TOP_BUILD)/3_place.v

# Feed points for the IR-drop check, generated into the signoff configuration.
top-bumps: top-floorplan
	$(TOP_RUN)/bumps.tcl RUN_LOG_NAME_STEM=bumps TOP_BUMPS=$(CURDIR)/signoff/fse_top.bumps.toml

top-image: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_RUN)/image.tcl RUN_LOG_NAME_STEM=image TOP_IMAGE=$(CURDIR)/runs/fse_top_place.png

top-ci: top-synth
