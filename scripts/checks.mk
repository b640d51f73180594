CHECKS = build/checks
CHECKS_SLICE_RESULTS = build/flow/lsq_slice/results/asap7/lsq_slice/base
CHECKS_TOP_RESULTS = build/flow/lsq_top/results/asap7/lsq_top/base
CHECKS_OPENROAD = openroad -threads 1 -no_init -exit
CHECKS_STA = sta -threads 1 -no_init -exit

# database stage for the layout figures and the scan shift (3_place, 4_cts, 5_route, or final after the ECO)
CHECKS_STAGE ?= 3_place
CHECKS_SLICE_DB = $(if $(filter final,$(CHECKS_STAGE)),build/flow/lsq_slice/final.odb,$(CHECKS_SLICE_RESULTS)/$(CHECKS_STAGE).odb)
CHECKS_TOP_DB = $(if $(filter final,$(CHECKS_STAGE)),build/flow/lsq_top/final.odb,$(CHECKS_TOP_RESULTS)/$(CHECKS_STAGE).odb)

# flat timing, one mode and corner a session
FLAT_MODE ?= func
FLAT_CORNER ?= SS
FLAT_TOP_SPEF ?= build/flow/lsq_top/final.spef

.PHONY: check-reset-x check-flat-timing check-flat-timing-placed checks-placed-netlists check-scan-shift check-layout \
	check-cases-reset_x_missing_reset check-cases-flat_timing_short_period check-cases-flat_timing_unannotated_net \
	check-cases-flat_timing_hold_uncertainty \
	check-cases-scan_shift_broken_chain check-cases-slvt_share \
	check-scan-inputs check-cases-scan_inputs_functional_load \
	check-spares check-cases-spares_output_loaded check-cases-spares_floating_input

# four-state reset
# Each check-cases target runs a check on a bad input from tests/cases, and passes only when the check
# fails on it for the expected reason.
check-reset-x:
	mkdir -p $(CHECKS)
	scripts/reset_x.sh

check-cases-reset_x_missing_reset:
	mkdir -p $(CHECKS)
	scripts/reset_x.sh tests/cases/reset_x_missing_reset/bresp_reset.patch > $(CHECKS)/case_reset_x.log 2>&1; \
		status=$$?; cat $(CHECKS)/case_reset_x.log; \
		test $$status -eq 1 && grep -q '^FAIL reset_x: s_axi_bresp is' $(CHECKS)/case_reset_x.log

# flat timing of the final netlists with their parasitics
check-flat-timing:
	mkdir -p $(CHECKS)
	MODE=$(FLAT_MODE) CORNER=$(FLAT_CORNER) $(CHECKS_STA) scripts/flat_timing.tcl

# Before the levels are routed, the placed databases are written out as netlists, with the placement's
# parasitic estimate in place of extraction. They are written afresh each time, so that no check target
# starts a flow step.
checks-placed-netlists:
	mkdir -p $(CHECKS)/placed
	DB=$(CHECKS_SLICE_RESULTS)/3_place.odb VERILOG=$(CHECKS)/placed/lsq_slice.v SPEF=$(CHECKS)/placed/lsq_slice.spef \
		$(CHECKS_OPENROAD) scripts/write_netlist.tcl
	DB=$(CHECKS_TOP_RESULTS)/3_place.odb VERILOG=$(CHECKS)/placed/lsq_top.v SPEF=$(CHECKS)/placed/lsq_top.spef \
		$(CHECKS_OPENROAD) scripts/write_netlist.tcl

CHECKS_PLACED = SLICE_NETLIST=$(CHECKS)/placed/lsq_slice.v SLICE_SPEF=$(CHECKS)/placed/lsq_slice.spef \
	TOP_NETLIST=$(CHECKS)/placed/lsq_top.v TOP_SPEF=$(CHECKS)/placed/lsq_top.spef

check-flat-timing-placed: checks-placed-netlists
	MODE=$(FLAT_MODE) CORNER=$(FLAT_CORNER) OUT=$(CHECKS)/flat_timing_placed_$(FLAT_MODE)_$(FLAT_CORNER).txt \
		$(CHECKS_PLACED) $(CHECKS_STA) scripts/flat_timing.tcl

# the clock period cut to 800 ps must fail setup
check-cases-flat_timing_short_period: checks-placed-netlists
	mkdir -p $(CHECKS)/cases
	sed -f tests/cases/flat_timing_short_period/cut_period.sed constraints/lsq_top.func.sdc \
		> $(CHECKS)/cases/flat_timing_short_period.sdc
	grep -q -- '-period 800 ' $(CHECKS)/cases/flat_timing_short_period.sdc
	SDC=$(CHECKS)/cases/flat_timing_short_period.sdc OUT=$(CHECKS)/cases/flat_timing_short_period.txt \
		$(CHECKS_PLACED) $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS)/case_flat_timing.log 2>&1; \
		status=$$?; grep -E '^(FAIL|PASS|worst)' $(CHECKS)/case_flat_timing.log; \
		test $$status -ne 0 && grep -q '^FAIL flat timing: setup slack' $(CHECKS)/case_flat_timing.log

# a hold uncertainty of 400 ps must fail hold in the SS session, which judges setup and hold
check-cases-flat_timing_hold_uncertainty: checks-placed-netlists
	mkdir -p $(CHECKS)/cases
	sed -f tests/cases/flat_timing_hold_uncertainty/raise_hold.sed constraints/lsq_top.func.sdc \
		> $(CHECKS)/cases/flat_timing_hold_uncertainty.sdc
	grep -q -- '^set_clock_uncertainty -hold 400 ' $(CHECKS)/cases/flat_timing_hold_uncertainty.sdc
	CORNER=SS SDC=$(CHECKS)/cases/flat_timing_hold_uncertainty.sdc OUT=$(CHECKS)/cases/flat_timing_hold_uncertainty.txt \
		$(CHECKS_PLACED) $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS)/case_flat_timing_hold.log 2>&1; \
		status=$$?; grep -E '^(FAIL|PASS|worst)' $(CHECKS)/case_flat_timing_hold.log; \
		test $$status -ne 0 && grep -q '^FAIL flat timing: hold slack -[0-9.]* ps at SS$$' \
			$(CHECKS)/case_flat_timing_hold.log && ! grep -q '^FAIL flat timing: setup' $(CHECKS)/case_flat_timing_hold.log

# the top input s_axi_araddr[2] without its extracted net must fail as the one unannotated driver with loads
check-cases-flat_timing_unannotated_net:
	mkdir -p $(CHECKS)/cases
	awk -f tests/cases/flat_timing_unannotated_net/drop_net.awk $(FLAT_TOP_SPEF) \
		> $(CHECKS)/cases/flat_timing_unannotated_net.spef
	TOP_SPEF=$(CHECKS)/cases/flat_timing_unannotated_net.spef OUT=$(CHECKS)/cases/flat_timing_unannotated_net.txt \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS)/case_flat_timing_annotation.log 2>&1; \
		status=$$?; grep -E '^(FAIL|PASS|annotation)' $(CHECKS)/case_flat_timing_annotation.log; \
		test $$status -ne 0 && \
		grep -q '^FAIL flat timing: unannotated drivers with loads: 1 (s_axi_araddr\[2\])$$' \
			$(CHECKS)/case_flat_timing_annotation.log

# scan shift through every chain of both levels
check-scan-shift:
	mkdir -p $(CHECKS)
	SLICE_DB=$(CHECKS_SLICE_DB) scripts/scan_shift.sh slice
	SLICE_DB=$(CHECKS_SLICE_DB) TOP_DB=$(CHECKS_TOP_DB) scripts/scan_shift.sh top

check-cases-scan_shift_broken_chain:
	mkdir -p $(CHECKS)
	SLICE_DB=$(CHECKS_SLICE_DB) scripts/scan_shift.sh slice tests/cases/scan_shift_broken_chain/tie_scan_input.sed \
		> $(CHECKS)/case_scan_shift.log 2>&1; \
		status=$$?; cat $(CHECKS)/case_scan_shift.log; \
		test $$status -eq 1 && grep -q '^FAIL scan_shift: chain' $(CHECKS)/case_scan_shift.log

# scan inputs reach scan flops and slices alone, the condition of the functional mode's cut paths
check-scan-inputs:
	mkdir -p $(CHECKS)
	: > $(CHECKS)/scan_inputs.txt; failed=0; \
	for db in $(CHECKS_SLICE_DB) $(CHECKS_TOP_DB); do \
		DB=$$db $(CHECKS_OPENROAD) scripts/check_scan_inputs.tcl > $(CHECKS)/scan_inputs.log 2>&1 || failed=1; \
		grep -E '^(scan inputs|PASS|FAIL)' $(CHECKS)/scan_inputs.log | tee -a $(CHECKS)/scan_inputs.txt; \
	done; \
	test $$failed -eq 0

check-cases-scan_inputs_functional_load:
	mkdir -p $(CHECKS)/cases
	DB=$(CHECKS_SLICE_DB) OUT=$(CHECKS)/cases/scan_inputs.odb $(CHECKS_OPENROAD) \
		tests/cases/scan_inputs_functional_load/add_load.tcl
	DB=$(CHECKS)/cases/scan_inputs.odb $(CHECKS_OPENROAD) scripts/check_scan_inputs.tcl > $(CHECKS)/case_scan_inputs.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/case_scan_inputs.log; \
		test $$status -ne 0 && grep -q '^FAIL scan inputs: scan_in\[0\] to scan_case_gate/A' $(CHECKS)/case_scan_inputs.log

# layout figures of both levels
check-layout:
	mkdir -p $(CHECKS)
	: > $(CHECKS)/layout_figures.txt; failed=0; \
	for db in $(CHECKS_SLICE_DB) $(CHECKS_TOP_DB); do \
		DB=$$db $(CHECKS_OPENROAD) scripts/layout_figures.tcl > $(CHECKS)/layout.log 2>&1 || failed=1; \
		grep -E '^(layout|FIGURE|FAIL)' $(CHECKS)/layout.log | tee -a $(CHECKS)/layout_figures.txt; \
	done; \
	test $$failed -eq 0

check-cases-slvt_share:
	mkdir -p $(CHECKS)/cases
	DB=$(CHECKS_SLICE_DB) OUT=$(CHECKS)/cases/slvt_share.odb $(CHECKS_OPENROAD) tests/cases/slvt_share/to_slvt.tcl
	DB=$(CHECKS)/cases/slvt_share.odb $(CHECKS_OPENROAD) scripts/layout_figures.tcl > $(CHECKS)/case_slvt_share.log 2>&1; \
		status=$$?; grep -E '^(FIGURE slvt|FAIL)' $(CHECKS)/case_slvt_share.log; \
		test $$status -ne 0 && grep -q '^FAIL SLVT share' $(CHECKS)/case_slvt_share.log

# spare cells of both levels
check-spares:
	mkdir -p $(CHECKS)
	: > $(CHECKS)/spares.txt; failed=0; \
	for db in $(CHECKS_SLICE_DB) $(CHECKS_TOP_DB); do \
		DB=$$db $(CHECKS_OPENROAD) scripts/check_spares.tcl > $(CHECKS)/spares.log 2>&1 || failed=1; \
		grep -E '^(spares|FIGURE|PASS|FAIL)' $(CHECKS)/spares.log | tee -a $(CHECKS)/spares.txt; \
	done; \
	test $$failed -eq 0

check-cases-spares_output_loaded:
	mkdir -p $(CHECKS)/cases
	DB=$(CHECKS_SLICE_DB) OUT=$(CHECKS)/cases/spares_output_loaded.odb $(CHECKS_OPENROAD) \
		tests/cases/spares_output_loaded/load_output.tcl
	DB=$(CHECKS)/cases/spares_output_loaded.odb $(CHECKS_OPENROAD) scripts/check_spares.tcl \
		> $(CHECKS)/case_spares_output_loaded.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/case_spares_output_loaded.log; \
		test $$status -ne 0 && \
		grep -q '^FAIL spares: outputs open: .* 1 loaded (spare_g000_nand2x1_0/Y on spare_case_net)$$' \
			$(CHECKS)/case_spares_output_loaded.log

check-cases-spares_floating_input:
	mkdir -p $(CHECKS)/cases
	DB=$(CHECKS_SLICE_DB) OUT=$(CHECKS)/cases/spares_floating_input.odb $(CHECKS_OPENROAD) \
		tests/cases/spares_floating_input/untie_input.tcl
	DB=$(CHECKS)/cases/spares_floating_input.odb $(CHECKS_OPENROAD) scripts/check_spares.tcl \
		> $(CHECKS)/case_spares_floating_input.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/case_spares_floating_input.log; \
		test $$status -ne 0 && \
		grep -q '^FAIL spares: inputs tied: .* 1 not (spare_g000_nand2x1_0/A open)$$' \
			$(CHECKS)/case_spares_floating_input.log

# counter wrap at 2^32, from a start value loaded through the scan chains of the routed levels
COUNTER_WRAP_TOP_DB ?= build/flow/lsq_top/final.odb
COUNTER_WRAP_COUNTERS ?= FLUSHES OPERATIONS CYCLES

.PHONY: check-counter-wrap check-cases-counter_wrap_broken_carry

check-counter-wrap:
	mkdir -p $(CHECKS)
	SLICE_DB=build/flow/lsq_slice/final.odb TOP_DB=$(COUNTER_WRAP_TOP_DB) scripts/counter_wrap.sh $(COUNTER_WRAP_COUNTERS)

# the top with the carry into bit 31 of FLUSHES cut must read 0x80000002 for 0x00000002
check-cases-counter_wrap_broken_carry:
	mkdir -p $(CHECKS)/counter_wrap
	SLICE_DB=build/flow/lsq_slice/final.odb TOP_DB=build/flow/lsq_top/final.odb \
		scripts/counter_wrap.sh -e tests/cases/counter_wrap_broken_carry/cut_carry.sed FLUSHES \
		> $(CHECKS)/counter_wrap/case_broken_carry.log 2>&1; \
		status=$$?; cat $(CHECKS)/counter_wrap/case_broken_carry.log; \
		test $$status -eq 1 && \
		grep -q '^FAIL counter_wrap: FLUSHES read 0x80000002, expected 0x00000002$$' $(CHECKS)/counter_wrap/case_broken_carry.log
