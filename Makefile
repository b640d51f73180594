SHELL = /bin/bash

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL_FILES ?= rtl/lsq_pkg.sv $(filter-out rtl/lsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The platform sets this list itself, so it is
# given on make's command line. Synthesis maps to LVT and RVT only. SLVT is left to timing repair, which
# swaps it in on the critical paths alone, to stay under the specification's share of SLVT cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

# The flow's stages read the functional SDC with the test controls free (LSQ_FLOW). The timing model is
# written from the SDC as sign-off reads it.
SLICE_WORK = build/flow/lsq_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/lsq_slice/base
SLICE_MODEL = $(ORFS) DESIGN_CONFIG=flow/lsq_slice/config.mk WORK_HOME=$(SLICE_WORK) \
	LSQ_SDC=constraints/lsq_slice.func.sdc
SLICE = $(SLICE_MODEL) LSQ_FLOW=1

# the slice's views are written from SLICE_VIEW_STAGE
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_CLOCK_TREE = $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),0,1)
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_VIEW_FILES = $(foreach corner,slow fast typical,$(SLICE_VIEWS)/lsq_slice_$(corner).lib) $(SLICE_VIEWS)/lsq_slice.lef

TOP_WORK = build/flow/lsq_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/lsq_top/base
TOP = $(ORFS) DESIGN_CONFIG=flow/lsq_top/config.mk WORK_HOME=$(TOP_WORK) \
	LSQ_SDC=constraints/lsq_top.func.sdc SLICE_VIEWS=$(SLICE_VIEWS) LSQ_FLOW=1

.PHONY: all slice top slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-views \
	top-synth top-floorplan top-place top-cts top-route top-finish check check-cases model bench signoff

all: slice top

build:
	mkdir -p build

# slice
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-finish: $(SLICE_WORK)/final.odb
slice-views: $(SLICE_VIEW_FILES)
slice: slice-finish slice-views

$(SLICE_RESULTS)/1_synth.odb: $(RTL_FILES) constraints/lsq_slice.func.sdc constraints/lsq_slice.budget.tcl \
		flow/lsq_slice/config.mk | build
	$(SLICE) clean_synth
	$(SLICE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb flow/lsq_slice/floorplan.tcl flow/lsq_slice/macros.tcl \
		flow/lsq_slice/pdn.tcl flow/lsq_slice/scan_swap.tcl flow/common/tracks.tcl flow/common/scan.tcl
	$(SLICE) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/lsq_slice/scan_stitch.tcl flow/common/place_repair.tcl
	$(SLICE) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb flow/lsq_slice/clock.tcl flow/common/post_cts.tcl
	$(SLICE) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE) do-route

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE) do-finish

$(SLICE_WORK)/final.odb: $(SLICE_RESULTS)/6_final.odb
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/final.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

# slice views for the top level, one corner a session
$(SLICE_VIEWS)/lsq_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb flow/common/views.tcl \
		constraints/lsq_slice.func.sdc constraints/lsq_slice.budget.tcl
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_MODEL) VIEW_CORNER=$* VIEW_DATABASE=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb \
		VIEW_CLOCK_TREE=$(SLICE_VIEW_CLOCK_TREE) VIEW_DIR=$(SLICE_VIEWS) \
		RUN_LOG_NAME_STEM=views_$* run RUN_SCRIPT=flow/common/views.tcl
	test -s $@

$(SLICE_VIEWS)/lsq_slice.lef: $(SLICE_VIEWS)/lsq_slice_typical.lib
	test -s $@

# top level
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_WORK)/final.odb
top: top-finish

$(TOP_RESULTS)/1_synth.odb: $(RTL_FILES) constraints/lsq_top.func.sdc flow/lsq_top/config.mk \
		$(SLICE_VIEW_FILES) | build
	$(TOP) clean_synth
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/lsq_top/floorplan.tcl flow/lsq_top/macros.tcl \
		flow/lsq_top/pdn.tcl flow/lsq_top/scan_swap.tcl flow/common/tracks.tcl flow/common/scan.tcl
	$(TOP) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/lsq_top/scan_stitch.tcl flow/common/place_repair.tcl
	$(TOP) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/common/post_cts.tcl
	$(TOP) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP) do-route

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP) do-finish

$(TOP_WORK)/final.odb: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

# floorplan and scan targets
# The slice is held to its utilization once the tree and the hold buffers are in (CHECK_STAGE). The
# placed slice reads about 5 points lower.
CHECK = openroad -no_init -exit scripts/check_floorplan.tcl
CHECK_STAGE ?= 4_cts

check: $(SLICE_RESULTS)/$(CHECK_STAGE).odb $(TOP_RESULTS)/3_place.odb
	SLICE_CONFIG=flow/lsq_slice/config.mk TOP_CONFIG=flow/lsq_top/config.mk \
		SLICE_DB=$(SLICE_RESULTS)/$(CHECK_STAGE).odb $(CHECK)
	TOP_DB=$(TOP_RESULTS)/3_place.odb $(CHECK)

# the slice's settings with M7 open to routing must fail
check-cases: | build
	SLICE_CONFIG=tests/cases/slice_routing_layer/config.mk $(CHECK) | tee build/check_cases.log; \
		test $${PIPESTATUS[0]} -ne 0 && grep -q "FAIL slice routing layers" build/check_cases.log

model:
	$(MAKE) -C model

bench:
	signoff run signoff/lsq_top.toml --only design,bench

signoff: slice top
	signoff run signoff/lsq_slice.toml
	signoff run signoff/lsq_top.toml
