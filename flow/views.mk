# HAND-OFF VIEWS
# Built from the final databases of both levels into VIEWS_BUILD/fse_tile
# and VIEWS_BUILD/fse_top. VIEWS_TILE_FROM and VIEWS_TOP_FROM name the flow
# folders whose databases they come from, and VIEWS_TILE_RUN and
# VIEWS_TOP_RUN the runs that the view headers name. A stage runs again only
# when the content of one of its inputs has changed.

VIEWS_BUILD     ?= build/views
VIEWS_TILE_FROM ?= $(TILE_BUILD)
VIEWS_TOP_FROM  ?= $(TOP_BUILD)
VIEWS_TILE_RUN  ?= tile-20
VIEWS_TOP_RUN   ?= top-30
VIEWS_THREADS   := 2

VIEWS_WORK  = $(VIEWS_BUILD)/work
VIEWS_STAGE = $(PYTHON) flow/common/stage.py --stamps $(VIEWS_BUILD)/stamps
VIEWS_RUN   = RUN_SCRIPT=$(CURDIR)/flow/views/timing.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS_WORK)

VIEWS_TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/$(VIEWS_WORK) \
	NUM_CORES=$(VIEWS_THREADS) \
	TILE_ROOT=$(CURDIR) \
	TILE_BUILD=$(CURDIR)/$(VIEWS_TILE_FROM) \
	VIEWS_NAME=fse_tile \
	VIEWS_ODB=$(CURDIR)/$(VIEWS_TILE_FROM)/6_final.odb \
	VIEWS_SPEF=$(CURDIR)/$(VIEWS_TILE_FROM)/6_final.spef \
	run $(VIEWS_RUN)

# The top is timed on the tile views that it was built with. The flow
# names no typical tile view, so it is taken beside the slow one.
VIEWS_SRAM_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
VIEWS_TOP_TILE_LIB  = SS=$(TOP_TILE_LIB_SLOW) TT=$(dir $(TOP_TILE_LIB_SLOW))fse_tile_typ.lib FF=$(TOP_TILE_LIB_FAST)

VIEWS_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(VIEWS_WORK) \
	NUM_CORES=$(VIEWS_THREADS) \
	TOP_ROOT=$(CURDIR) \
	TOP_BUILD=$(CURDIR)/$(VIEWS_TOP_FROM) \
	TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TOP_TILE_LIB_SLOW=$(abspath $(TOP_TILE_LIB_SLOW)) \
	TOP_TILE_LIB_FAST=$(abspath $(TOP_TILE_LIB_FAST)) \
	VIEWS_NAME=fse_top \
	VIEWS_ODB=$(CURDIR)/$(VIEWS_TOP_FROM)/6_final.odb \
	VIEWS_SPEF=$(CURDIR)/$(VIEWS_TOP_FROM)/6_final.spef \
	VIEWS_MACRO_LIBS_SS='$(VIEWS_SRAM_LIB) $(abspath $(TOP_TILE_LIB_SLOW))' \
	VIEWS_MACRO_LIBS_TT='$(VIEWS_SRAM_LIB) $(abspath $(dir $(TOP_TILE_LIB_SLOW))fse_tile_typ.lib)' \
	VIEWS_MACRO_LIBS_FF='$(VIEWS_SRAM_LIB) $(abspath $(TOP_TILE_LIB_FAST))' \
	run $(VIEWS_RUN)

VIEWS_TILE_INPUTS = $(VIEWS_TILE_FROM)/6_final.odb $(VIEWS_TILE_FROM)/6_final.spef flow/views/timing.tcl \
	flow/tile/config.mk $(TILE_SDC)
VIEWS_TOP_INPUTS = $(VIEWS_TOP_FROM)/6_final.odb $(VIEWS_TOP_FROM)/6_final.spef flow/views/timing.tcl \
	flow/top/config.mk $(TOP_SDC) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST) $(dir $(TOP_TILE_LIB_SLOW))fse_tile_typ.lib

.PHONY: views views-tile-sdc views-top-timing views-top-sdc views-top-abstract

# TILE CONSTRAINTS
# The tile's Liberty and abstract are the tile flow's own views, which the
# top was built with. Only its constraints by mode are written here.
views-tile-sdc: tile-views
	$(VIEWS_STAGE) tile_sdc_func --inputs $(VIEWS_TILE_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_tile_func.sdc.raw -- \
		$(VIEWS_TILE_ORFS) RUN_LOG_NAME_STEM=fse_tile_sdc_func VIEWS_CORNER=SS VIEWS_MODE=func VIEWS_WRITE=sdc
	$(VIEWS_STAGE) tile_sdc_shift --inputs $(VIEWS_TILE_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_tile_shift.sdc.raw -- \
		$(VIEWS_TILE_ORFS) RUN_LOG_NAME_STEM=fse_tile_sdc_shift VIEWS_CORNER=SS VIEWS_MODE=shift VIEWS_WRITE=sdc

# TOP TIMING MODELS
# One session for each corner, in the functional mode. The slow session
# also writes the raw abstract.
views-top-timing: top-gds
	$(VIEWS_STAGE) top_SS --inputs $(VIEWS_TOP_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_top_SS.lib.raw $(VIEWS_WORK)/fse_top_SS.facts $(VIEWS_WORK)/fse_top.lef.raw -- \
		$(VIEWS_TOP_ORFS) RUN_LOG_NAME_STEM=fse_top_SS VIEWS_CORNER=SS VIEWS_MODE=func VIEWS_WRITE='liberty lef'
	$(VIEWS_STAGE) top_TT --inputs $(VIEWS_TOP_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_top_TT.lib.raw $(VIEWS_WORK)/fse_top_TT.facts -- \
		$(VIEWS_TOP_ORFS) RUN_LOG_NAME_STEM=fse_top_TT VIEWS_CORNER=TT VIEWS_MODE=func VIEWS_WRITE=liberty
	$(VIEWS_STAGE) top_FF --inputs $(VIEWS_TOP_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_top_FF.lib.raw $(VIEWS_WORK)/fse_top_FF.facts -- \
		$(VIEWS_TOP_ORFS) RUN_LOG_NAME_STEM=fse_top_FF VIEWS_CORNER=FF VIEWS_MODE=func VIEWS_WRITE=liberty

# TOP CONSTRAINTS
# Read as sign-off reads them, with the clock ports driven.
views-top-sdc: top-gds
	$(VIEWS_STAGE) top_sdc_func --inputs $(VIEWS_TOP_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_top_func.sdc.raw -- \
		$(VIEWS_TOP_ORFS) RUN_LOG_NAME_STEM=fse_top_sdc_func VIEWS_CORNER=SS VIEWS_MODE=func VIEWS_WRITE=sdc
	$(VIEWS_STAGE) top_sdc_shift --inputs $(VIEWS_TOP_INPUTS) \
		--outputs $(VIEWS_WORK)/fse_top_shift.sdc.raw -- \
		$(VIEWS_TOP_ORFS) RUN_LOG_NAME_STEM=fse_top_sdc_shift VIEWS_CORNER=SS VIEWS_MODE=shift VIEWS_WRITE=sdc

# TOP ABSTRACT
# The keep-out of the floorplan stays open on the layers that the
# requirements close to the block, and the stage fails when the block has
# a cell or a shape there.
VIEWS_KEEPOUT_LAYERS := M1 M2 M3 M4 M5

views-top-abstract: views-top-timing
	$(VIEWS_STAGE) top_abstract --inputs $(VIEWS_TOP_FROM)/6_final.odb $(VIEWS_WORK)/fse_top.lef.raw flow/views/abstract.py \
		flow/top/config.mk --outputs $(VIEWS_WORK)/fse_top.lef $(VIEWS_WORK)/fse_top_abstract.json -- \
		openroad -python -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/abstract.py \
		--odb $(VIEWS_TOP_FROM)/6_final.odb --raw $(VIEWS_WORK)/fse_top.lef.raw \
		--out $(VIEWS_WORK)/fse_top.lef --facts $(VIEWS_WORK)/fse_top_abstract.json \
		--keepout $(shell sed -n 's/^export TOP_KEEPOUT *= *//p' flow/top/config.mk) \
		--keepout-layers $(VIEWS_KEEPOUT_LAYERS)

# PACKAGE
# Copies and headers, and a README for each level.
VIEWS_FILES = $(foreach level,fse_tile fse_top,$(addprefix $(VIEWS_BUILD)/$(level)/,README $(level).gds $(level).lef \
	$(level).v $(level)_SS.lib $(level)_TT.lib $(level)_FF.lib $(level)_SS.spef $(level)_FF.spef \
	$(level)_func.sdc $(level)_shift.sdc))

views: views-tile-sdc views-top-timing views-top-sdc views-top-abstract
	$(VIEWS_STAGE) package --inputs flow/views/package.py \
		$(VIEWS_TILE_FROM)/6_final.gds $(VIEWS_TILE_FROM)/6_final.v $(VIEWS_TILE_FROM)/6_final.spef \
		$(VIEWS_TILE_FROM)/fse_tile.lef $(VIEWS_TILE_FROM)/fse_tile_slow.lib $(VIEWS_TILE_FROM)/fse_tile_typ.lib \
		$(VIEWS_TILE_FROM)/fse_tile_fast.lib $(VIEWS_WORK)/fse_tile_func.sdc.raw $(VIEWS_WORK)/fse_tile_shift.sdc.raw \
		$(VIEWS_TOP_FROM)/6_final.gds $(VIEWS_TOP_FROM)/6_final.v $(VIEWS_TOP_FROM)/6_final.spef \
		$(VIEWS_WORK)/fse_top.lef $(VIEWS_WORK)/fse_top_abstract.json \
		$(foreach corner,SS TT FF,$(VIEWS_WORK)/fse_top_$(corner).lib.raw $(VIEWS_WORK)/fse_top_$(corner).facts) \
		$(VIEWS_WORK)/fse_top_func.sdc.raw $(VIEWS_WORK)/fse_top_shift.sdc.raw \
		--outputs $(VIEWS_FILES) -- \
		$(PYTHON) flow/views/package.py --tile-from $(VIEWS_TILE_FROM) --top-from $(VIEWS_TOP_FROM) \
		--work $(VIEWS_WORK) --out $(VIEWS_BUILD) --tile-run $(VIEWS_TILE_RUN) --top-run $(VIEWS_TOP_RUN) \
		--tile-lib $(VIEWS_TOP_TILE_LIB)
	@ls -l $(VIEWS_BUILD)/fse_tile $(VIEWS_BUILD)/fse_top
