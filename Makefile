SHELL = /bin/bash

FLOW_HOME ?= /opt/orfs/flow
# threads of each level's runs, fixed so that a run repeats exactly (the closing runs used 6 and 8)
SLICE_CORES ?= 6
TOP_CORES ?= 8
RTL_FILES ?= rtl/lsq_pkg.sv $(filter-out rtl/lsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The platform sets this list itself, so it is
# given on make's command line. Synthesis maps to LVT and RVT only. SLVT is left to timing repair, which
# swaps it in on the critical paths alone, to stay under the specification's share of SLVT cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

# The flow's own make runs serially. Its stage targets do not order their steps, so under -j2 the copy
# of the slice's 3_5_place_dp.odb to 3_place.odb ran before the step had written it.
ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

# The flow's stages read the functional SDC with the test controls free (LSQ_FLOW). The timing model is
# written from the SDC as sign-off reads it. FLOW_WORK is the work root of both levels.
FLOW_WORK ?= build/flow
SLICE_WORK = $(FLOW_WORK)/lsq_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/lsq_slice/base
SLICE_ECO = $(SLICE_WORK)/results/asap7/lsq_slice/eco
SLICE_MODEL = $(ORFS) NUM_CORES=$(SLICE_CORES) DESIGN_CONFIG=flow/lsq_slice/config.mk WORK_HOME=$(SLICE_WORK) \
	LSQ_SDC=constraints/lsq_slice.func.sdc
SLICE = $(SLICE_MODEL) LSQ_FLOW=1

# the slice's views are written from SLICE_VIEW_STAGE: final, 4_cts or 3_place
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_CLOCK_TREE = $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),0,1)
SLICE_VIEW_DATABASE = $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE_WORK)/final.odb,$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb)
SLICE_VIEWS = $(SLICE_WORK)/views
VIEW_NAMES = lsq_slice_slow.lib lsq_slice_fast.lib lsq_slice_typical.lib lsq_slice.lef
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/,$(VIEW_NAMES))

# The top reads the committed slice views, so that it never waits for a slice run.
COMMITTED_VIEWS = views
COMMITTED_VIEW_FILES = $(addprefix $(COMMITTED_VIEWS)/,$(VIEW_NAMES))

TOP_WORK = $(FLOW_WORK)/lsq_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/lsq_top/base
TOP_ECO = $(TOP_WORK)/results/asap7/lsq_top/eco
TOP_ECO2 = $(TOP_WORK)/results/asap7/lsq_top/eco2
TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=flow/lsq_top/config.mk WORK_HOME=$(TOP_WORK) \
	LSQ_SDC=constraints/lsq_top.func.sdc SLICE_VIEWS=$(COMMITTED_VIEWS) SLICE_GDS=$(SLICE_WORK)/final.gds LSQ_FLOW=1

# stage stamps
# Every stage depends on a stamp that holds a hash of its inputs' content, the previous stage's stamp and
# the settings given here. The stamp is rewritten only when the hash changes, so a checkout with a build
# restored from a cache reruns only the stages whose inputs differ, whatever the files' dates.
STAMPS = $(FLOW_WORK)/stamps

define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

.PHONY: all slice top slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-finish slice-eco \
	slice-views publish-views top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-eco \
	check check-ci check-cases ci model bench signoff FORCE

all: slice top

build:
	mkdir -p build

# slice
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gp: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-finish: $(SLICE_RESULTS)/6_final.odb
slice-eco: $(SLICE_WORK)/final.odb
slice-views: $(SLICE_VIEW_FILES)
slice: slice-eco slice-views

$(STAMPS)/slice_synth: FORCE
	$(call stamp,$(RTL_FILES) constraints/lsq_slice.func.sdc constraints/lsq_slice.budget.tcl \
		flow/lsq_slice/config.mk flow/lsq_slice/setup.tcl,$(FLOW_HOME) $(RTL_FILES) $(DONT_USE) $(SYNTH_DONT_USE))

# Synthesis reads every RTL file, the spine's too, so the stages after it follow the content of its
# netlist instead of its inputs, and a change to the spine alone leaves the slice's layout as it is.
$(STAMPS)/slice_floorplan: $(SLICE_RESULTS)/1_synth.odb FORCE
	$(call stamp,$(SLICE_RESULTS)/1_2_yosys.v flow/lsq_slice/floorplan.tcl flow/lsq_slice/macros.tcl \
		flow/lsq_slice/pdn.tcl flow/lsq_slice/scan_swap.tcl flow/common/tracks.tcl flow/common/scan.tcl)

$(STAMPS)/slice_gp: $(STAMPS)/slice_floorplan FORCE
	$(call stamp,$(STAMPS)/slice_floorplan flow/lsq_slice/scan_stitch.tcl flow/lsq_slice/spares.tcl flow/common/spares.tcl)

$(STAMPS)/slice_place: $(STAMPS)/slice_gp FORCE
	$(call stamp,$(STAMPS)/slice_gp flow/common/place_repair.tcl)

$(STAMPS)/slice_cts: $(STAMPS)/slice_place FORCE
	$(call stamp,$(STAMPS)/slice_place flow/lsq_slice/clock.tcl flow/common/post_cts.tcl)

$(STAMPS)/slice_route: $(STAMPS)/slice_cts FORCE
	$(call stamp,$(STAMPS)/slice_cts flow/common/fastroute.tcl flow/common/clock_wires.tcl)

$(STAMPS)/slice_finish: $(STAMPS)/slice_route FORCE
	$(call stamp,$(STAMPS)/slice_route flow/common/south_row.tcl)

$(STAMPS)/slice_eco: $(STAMPS)/slice_finish FORCE
	$(call stamp,$(STAMPS)/slice_finish flow/lsq_slice/eco.tcl flow/common/eco.tcl flow/common/wire_ends.tcl)

SLICE_VIEW_SOURCE = $(STAMPS)/slice_$(if $(filter 3_place,$(SLICE_VIEW_STAGE)),place,$(if $(filter 4_cts,$(SLICE_VIEW_STAGE)),cts,eco))

$(STAMPS)/slice_views: $(SLICE_VIEW_SOURCE) FORCE
	$(call stamp,$(SLICE_VIEW_SOURCE) flow/common/views.tcl,$(SLICE_VIEW_STAGE))

$(SLICE_RESULTS)/1_synth.odb: $(STAMPS)/slice_synth | build
	$(SLICE) clean_synth
	$(SLICE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v

$(SLICE_RESULTS)/2_floorplan.odb: $(STAMPS)/slice_floorplan | $(SLICE_RESULTS)/1_synth.odb
	$(SLICE) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(STAMPS)/slice_gp | $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(STAMPS)/slice_place | $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_RESULTS)/4_cts.odb: $(STAMPS)/slice_cts | $(SLICE_RESULTS)/3_place.odb
	$(SLICE) do-cts

# Global routing is a target of its own, so that a run is judged on its overflow and slack there before
# the hours of detailed routing start.
$(SLICE_RESULTS)/5_1_grt.odb: $(STAMPS)/slice_route | $(SLICE_RESULTS)/4_cts.odb
	$(SLICE) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(STAMPS)/slice_route | $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb: $(STAMPS)/slice_finish | $(SLICE_RESULTS)/5_route.odb
	$(SLICE) do-finish

# The ECO stage repairs what the routed database still misses, as a script on that database, and the
# final report and GDS are made again from its result.
$(SLICE_ECO)/6_final.odb: $(STAMPS)/slice_eco | $(SLICE_RESULTS)/6_final.odb
	$(SLICE) ECO_RESULTS=$(SLICE_ECO) RUN_LOG_NAME_STEM=7_eco run RUN_SCRIPT=flow/lsq_slice/eco.tcl
	test -s $(SLICE_ECO)/6_1_fill.odb
	$(SLICE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(SLICE_ECO)/6_1_fill.sdc $(SLICE_ECO)/6_final.sdc

$(SLICE_WORK)/final.odb: $(SLICE_ECO)/6_final.odb
	for file in odb gds v spef sdc; do cp $(SLICE_ECO)/6_final.$$file $(SLICE_WORK)/final.$$file; done

# slice views for the top level, one corner a session
$(SLICE_VIEWS)/lsq_slice_%.lib: $(STAMPS)/slice_views | $(SLICE_VIEW_DATABASE)
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_MODEL) VIEW_CORNER=$* VIEW_DATABASE=$(SLICE_VIEW_DATABASE) \
		VIEW_CLOCK_TREE=$(SLICE_VIEW_CLOCK_TREE) VIEW_DIR=$(SLICE_VIEWS) \
		RUN_LOG_NAME_STEM=views_$* run RUN_SCRIPT=flow/common/views.tcl
	test -s $@

$(SLICE_VIEWS)/lsq_slice.lef: $(SLICE_VIEWS)/lsq_slice_typical.lib
	test -s $@

# The views are copied into the repository by hand, after a slice run that the top should follow.
publish-views: $(SLICE_VIEW_FILES)
	cp $(SLICE_VIEW_FILES) $(COMMITTED_VIEWS)/

# top level
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/6_final.odb
top-eco: $(TOP_WORK)/final.odb
top: top-eco

$(STAMPS)/top_synth: FORCE
	$(call stamp,$(filter-out rtl/lsq_slice.sv,$(RTL_FILES)) constraints/lsq_top.func.sdc flow/lsq_top/config.mk flow/lsq_top/setup.tcl \
		$(COMMITTED_VIEW_FILES),$(FLOW_HOME) $(RTL_FILES) $(DONT_USE) $(SYNTH_DONT_USE))

$(STAMPS)/top_floorplan: $(STAMPS)/top_synth FORCE
	$(call stamp,$(STAMPS)/top_synth flow/lsq_top/floorplan.tcl flow/lsq_top/straps.tcl flow/lsq_top/macros.tcl flow/lsq_top/pdn.tcl \
		flow/lsq_top/scan_swap.tcl flow/common/tracks.tcl flow/common/scan.tcl)

$(STAMPS)/top_place: $(STAMPS)/top_floorplan FORCE
	$(call stamp,$(STAMPS)/top_floorplan flow/lsq_top/scan_stitch.tcl flow/lsq_top/spares.tcl flow/common/spares.tcl \
		flow/common/place_repair.tcl)

$(STAMPS)/top_cts: $(STAMPS)/top_place FORCE
	$(call stamp,$(STAMPS)/top_place flow/lsq_top/clock.tcl flow/common/post_cts.tcl)

$(STAMPS)/top_route: $(STAMPS)/top_cts FORCE
	$(call stamp,$(STAMPS)/top_cts flow/common/fastroute.tcl flow/common/clock_wires.tcl)

$(STAMPS)/top_finish: $(STAMPS)/top_route FORCE
	$(call stamp,$(STAMPS)/top_route flow/lsq_top/final.tcl flow/common/south_row.tcl)

$(STAMPS)/top_eco: $(STAMPS)/top_finish FORCE
	$(call stamp,$(STAMPS)/top_finish flow/lsq_top/eco.tcl flow/common/eco.tcl flow/common/wire_ends.tcl)

$(TOP_RESULTS)/1_synth.odb: $(STAMPS)/top_synth | build
	$(TOP) clean_synth
	$(TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(STAMPS)/top_floorplan | $(TOP_RESULTS)/1_synth.odb
	$(TOP) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(STAMPS)/top_place | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP) do-place

$(TOP_RESULTS)/4_cts.odb: $(STAMPS)/top_cts | $(TOP_RESULTS)/3_place.odb
	$(TOP) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(STAMPS)/top_route | $(TOP_RESULTS)/4_cts.odb
	$(TOP) do-5_1_grt

# The top's detailed routing waits for the slice's last stage, because the two routers together need
# more memory than the machine has (40 and 16 GB at their peaks), and the top's GDS merges the slice's.
$(TOP_RESULTS)/5_route.odb: $(STAMPS)/top_route | $(TOP_RESULTS)/5_1_grt.odb $(SLICE_WORK)/final.odb
	$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(STAMPS)/top_finish | $(TOP_RESULTS)/5_route.odb
	$(TOP) do-finish

$(TOP_ECO)/6_final.odb: $(STAMPS)/top_eco | $(TOP_RESULTS)/6_final.odb
	$(TOP) ECO_RESULTS=$(TOP_ECO) RUN_LOG_NAME_STEM=7_eco run RUN_SCRIPT=flow/lsq_top/eco.tcl
	test -s $(TOP_ECO)/6_1_fill.odb
	$(TOP) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc

# A second pass of the same ECO script repairs what the first pass's reroute left: release-8's first
# pass ended at -6.6 ps of setup on its extracted wires, where its repair had read +4.8 ps on the
# global router's estimate. A second round in the first pass's session stopped in repair_design on a
# net whose global route no longer reached its pins (RSZ-0074, top-run-6), so the second pass runs in
# a session of its own and starts from the first pass's final database, SDC and extracted parasitics,
# as the first starts from the flow's. Its reports and logs are those of the variant eco2.
$(STAMPS)/top_eco2: $(STAMPS)/top_eco FORCE
	$(call stamp,$(STAMPS)/top_eco)

$(TOP_ECO2)/6_final.odb: $(STAMPS)/top_eco2 | $(TOP_ECO)/6_final.odb
	mkdir -p $(TOP_ECO2)
	for file in odb sdc spef; do cp $(TOP_ECO)/6_final.$$file $(TOP_ECO2)/6_final.$$file; done
	$(TOP) FLOW_VARIANT=eco2 ECO_RESULTS=$(TOP_ECO2) RUN_LOG_NAME_STEM=7_eco run RUN_SCRIPT=flow/lsq_top/eco.tcl
	test -s $(TOP_ECO2)/6_1_fill.odb
	$(TOP) FLOW_VARIANT=eco2 do-6_report do-gds
	cp $(TOP_ECO2)/6_1_fill.sdc $(TOP_ECO2)/6_final.sdc

$(TOP_WORK)/final.odb: $(TOP_ECO2)/6_final.odb
	for file in odb gds v spef sdc; do cp $(TOP_ECO2)/6_final.$$file $(TOP_WORK)/final.$$file; done

# floorplan and scan targets
CHECK = openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl
CHECK_CONFIGS = SLICE_CONFIG=flow/lsq_slice/config.mk TOP_CONFIG=flow/lsq_top/config.mk

# The slice is held to its utilization once the tree and the hold buffers are in. Before the tree, the
# check adds SLICE_TREE_GROWTH, the points that the tree and its repairs added to the slice at 0.9 GHz
# (48.2% at global placement, 51.4% after the tree in slice-run-2).
SLICE_TREE_GROWTH ?= 3.2

check: $(SLICE_RESULTS)/4_cts.odb $(TOP_RESULTS)/3_place.odb
	$(CHECK_CONFIGS) SLICE_DB=$(SLICE_RESULTS)/4_cts.odb $(CHECK)
	TOP_DB=$(TOP_RESULTS)/3_place.odb $(CHECK)

# the slice after global placement and the top's floorplan, as CI builds them
check-ci: $(SLICE_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.odb
	$(CHECK_CONFIGS) SLICE_DB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_TREE_GROWTH=$(SLICE_TREE_GROWTH) $(CHECK)
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_STAGE=floorplan $(CHECK)

# Each case feeds the check a bad input and passes only when the check fails on it for that reason.
CASES = $(FLOW_WORK)/cases

check-cases: $(TOP_RESULTS)/2_floorplan.odb | build
	mkdir -p $(CASES)
	SLICE_CONFIG=tests/cases/slice_routing_layer/config.mk $(CHECK) > $(CASES)/slice_routing_layer.log; \
		status=$$?; cat $(CASES)/slice_routing_layer.log; \
		test $$status -ne 0 && grep -q "^FAIL slice routing layers" $(CASES)/slice_routing_layer.log
	DB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(CASES)/top_slice_chain_cut.odb \
		openroad -threads 1 -no_init -exit tests/cases/top_slice_chain_cut/cut_chain.tcl
	TOP_DB=$(CASES)/top_slice_chain_cut.odb TOP_STAGE=floorplan $(CHECK) > $(CASES)/top_slice_chain_cut.log; \
		status=$$?; cat $(CASES)/top_slice_chain_cut.log; \
		test $$status -ne 0 && grep -q "^FAIL top slice chains: 63 of 64" $(CASES)/top_slice_chain_cut.log

-include scripts/checks.mk

ci:
	bash scripts/ci.sh

model:
	$(MAKE) -C model

bench:
	signoff run signoff/lsq_top.toml --only design,bench

# Sign-off of both levels, then the project's own checks on the final databases. Every step runs, and
# the target fails when any of them fails.
signoff: slice top
	status=0; \
	signoff run signoff/lsq_slice.toml || status=1; \
	signoff run signoff/lsq_top.toml || status=1; \
	for mode in func shift; do for corner in SS FF; do \
		$(MAKE) --no-print-directory check-flat-timing FLAT_MODE=$$mode FLAT_CORNER=$$corner || status=1; \
	done; done; \
	$(MAKE) --no-print-directory check-scan-shift check-scan-inputs check-layout check-spares CHECKS_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-counter-wrap || status=1; \
	exit $$status

# hand-off
# The hand-off folder is built from the final databases, flat timing and sign-off reports of the last
# sign-off run, whose folders can be named here. Its openroad sessions run in HANDOFF_WORK.
HANDOFF ?= build/handoff
HANDOFF_SLICE ?= $(SLICE_WORK)
HANDOFF_TOP ?= $(TOP_WORK)
HANDOFF_CHECKS ?= build/checks
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_WORK ?= $(FLOW_WORK)/handoff
HANDOFF_CORES ?= 2

.PHONY: handoff
handoff:
	FLOW_HOME=$(FLOW_HOME) HANDOFF=$(HANDOFF) HANDOFF_SLICE=$(HANDOFF_SLICE) HANDOFF_TOP=$(HANDOFF_TOP) \
		HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_CORES=$(HANDOFF_CORES) scripts/handoff.sh

# metal-only trial
# A copy of a routed level takes a small change built from its spare cells alone, and sign-off's frozen
# check holds its base layers against the routed level (signoff/lsq_top_spare_trial.toml, and
# signoff/lsq_slice_spare_trial.toml for the slice, whose output is evt_valid).
SPARE_TRIAL_OUTPUT ?= l2_req_valid
SPARE_TRIAL_HOLD ?= test_mode
TOP_TRIAL = $(TOP_WORK)/results/asap7/lsq_top/spare_trial
SLICE_TRIAL = $(SLICE_WORK)/results/asap7/lsq_slice/spare_trial

.PHONY: spare-trial spare-trial-slice
# The routed level is taken as it stands, and never rebuilt from here.
spare-trial:
	test -s $(TOP_WORK)/final.odb
	mkdir -p $(TOP_TRIAL)
	cp $(TOP_WORK)/final.odb $(TOP_TRIAL)/6_final.odb
	cp $(TOP_WORK)/final.sdc $(TOP_TRIAL)/6_final.sdc
	$(TOP) FLOW_VARIANT=spare_trial SPARE_TRIAL_OUTPUT=$(SPARE_TRIAL_OUTPUT) SPARE_TRIAL_HOLD=$(SPARE_TRIAL_HOLD) \
		SPARE_TRIAL_RESULTS=$(TOP_TRIAL) RUN_LOG_NAME_STEM=spare_trial run RUN_SCRIPT=flow/common/spare_trial.tcl
	test -s $(TOP_TRIAL)/spare_trial.odb
	SPARES_USED=$(TOP_TRIAL)/spares_used.txt DB=$(TOP_TRIAL)/spare_trial.odb $(CHECKS_OPENROAD) scripts/check_spares.tcl

spare-trial-slice:
	test -s $(SLICE_WORK)/final.odb
	mkdir -p $(SLICE_TRIAL)
	cp $(SLICE_WORK)/final.odb $(SLICE_TRIAL)/6_final.odb
	cp $(SLICE_WORK)/final.sdc $(SLICE_TRIAL)/6_final.sdc
	$(SLICE) FLOW_VARIANT=spare_trial SPARE_TRIAL_OUTPUT=evt_valid SPARE_TRIAL_HOLD=$(SPARE_TRIAL_HOLD) \
		SPARE_TRIAL_RESULTS=$(SLICE_TRIAL) RUN_LOG_NAME_STEM=spare_trial run RUN_SCRIPT=flow/common/spare_trial.tcl
	test -s $(SLICE_TRIAL)/spare_trial.odb
	SPARES_USED=$(SLICE_TRIAL)/spares_used.txt DB=$(SLICE_TRIAL)/spare_trial.odb $(CHECKS_OPENROAD) scripts/check_spares.tcl
