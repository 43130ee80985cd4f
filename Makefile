# ----------------------------------------------------------------------------
# Makefile
# Build targets of the precoder block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
REPO        := $(CURDIR)
BUILD       := $(REPO)/build
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= /opt/eda/bin/python
THREADS     ?= 12
VARIANT     ?= lvt

WORK_HOME   := $(BUILD)/flow
RESULTS     := $(WORK_HOME)/results/asap7/precoder/$(VARIANT)
REPORTS     := $(WORK_HOME)/reports/asap7/precoder/$(VARIANT)
LOGS        := $(WORK_HOME)/logs/asap7/precoder/$(VARIANT)
OUT         := $(BUILD)/precoder/$(VARIANT)

# The platform sets its own list, so ours goes on the command line.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(REPO)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) \
       PYTHON_EXE=$(PYTHON_EXE) DONT_USE_CELLS='$(DONT_USE)' $(EXTRA)

.PHONY: synth floorplan gp place cts route final check-floorplan picture picture-routed \
        bumps early test-checks scan-shift vt-mix clock-slew bist-bound bench-faults figures input-hold signoff signoff-run eco eco-run clean model bench ci fourstate power-ratio

# ---------------------------------------------------------------- stages

synth:
	$(ORFS) synth
	mkdir -p $(OUT)
	$(PYTHON_EXE) scripts/synth_report.py $(REPORTS)/synth_stat.txt | tee $(OUT)/synth_cells.txt

$(WORK_HOME)/$(VARIANT)_outline.mk: $(RESULTS)/1_synth.odb flow/outline.tcl
	RESULTS_DIR=$(RESULTS) OUTLINE_FILE=$@ openroad -exit -no_splash flow/outline.tcl

floorplan: synth $(WORK_HOME)/$(VARIANT)_outline.mk
	@echo "outline derived from this synthesis:"; grep -h AREA $(WORK_HOME)/$(VARIANT)_outline.mk
	@echo "outline frozen in flow/outline.mk:"; grep -h '^export' flow/outline.mk
	$(ORFS) floorplan
	mkdir -p $(OUT)
	cp $(RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb

# Global placement only, up to the scan stitch: the database that CI checks.
gp: floorplan
	$(ORFS) 3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(OUT)/gp.odb

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(OUT)/placed.odb
	$(MAKE) --no-print-directory check-floorplan picture ODB=$(OUT)/placed.odb

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# One stage of an existing build, without rebuilding the stages before it
# (do-cts, do-grt, do-route, do-finish).
do-%:
	$(ORFS) do-$*

# Fixes on the routed layout of VARIANT, written as the variant VARIANT_eco and
# finished from there (flow/eco.tcl).
ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/precoder/$(ECO_VARIANT)

eco:
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(RESULTS)/,1_2_yosys.v 1_synth.sdc clock_period.txt 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.spef) $(ECO_RESULTS)
	cp $(WORK_HOME)/$(VARIANT)_outline.mk $(WORK_HOME)/$(ECO_VARIANT)_outline.mk
	ODB=$(RESULTS)/3_place.odb OUT=$(ECO_RESULTS)/macro_clock_roots.txt \
	    openroad -exit -no_splash -threads 1 flow/macro_clock_roots.tcl
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) ECO_SOURCE=$(VARIANT) eco-run

# The edits end in 7_eco_edit.odb, or in 7_eco.done when nothing is left to
# repair; the database then stands as routed, and the routed variant's
# (ECO_SOURCE) final outputs, written from that same database, are taken
# instead of running the final stage again. Detailed routing then takes up to three sessions, each from
# 7_eco_edit.odb (flow/eco_route.tcl); one that stops at a pin without access
# adds the pin's cell to $(ECO_CLEAR), whose surroundings the next reroutes.
ECO_CLEAR = $(RESULTS)/7_eco_clear.txt

eco-run:
	rm -f $(RESULTS)/7_eco.done $(RESULTS)/7_eco_edit.odb $(ECO_CLEAR)
	$(ORFS) run RUN_SCRIPT=$(REPO)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	test -f $(RESULTS)/7_eco.done || test -f $(RESULTS)/7_eco_edit.odb
	for attempt in 1 2 3; do \
	    test -f $(RESULTS)/7_eco.done && break; \
	    listed=$$(cat $(ECO_CLEAR) 2> /dev/null | wc -l); \
	    ECO_ATTEMPT=$$attempt ECO_CLEAR_FILE=$(ECO_CLEAR) ECO_LOG_STEM=7_eco_route_$$attempt \
	        $(ORFS) run RUN_SCRIPT=$(REPO)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_$$attempt; \
	    test -f $(RESULTS)/7_eco.done && break; \
	    test "$$(cat $(ECO_CLEAR) 2> /dev/null | wc -l)" -gt "$$listed" || \
	        { echo "eco: routing attempt $$attempt failed without a pin to clear"; exit 1; }; \
	done
	test -f $(RESULTS)/7_eco.done || { echo "eco: not routed in three attempts"; exit 1; }
	cat $(RESULTS)/7_eco.done
	if [ "$$(cat $(RESULTS)/7_eco.done)" = "nothing to repair" ] && [ -n "$(ECO_SOURCE)" ]; then \
	    source_dir=$(WORK_HOME)/results/asap7/precoder/$(ECO_SOURCE); \
	    cmp $$source_dir/6_1_fill.odb $(RESULTS)/6_1_fill.odb && \
	    cp -p $$source_dir/6_final.odb $$source_dir/6_final.gds $$source_dir/6_final.spef \
	        $$source_dir/6_final.sdc $$source_dir/6_final.v $$source_dir/6_final.def $$source_dir/6_1_merged.gds $(RESULTS)/ && \
	    cp -p $(WORK_HOME)/reports/asap7/precoder/$(ECO_SOURCE)/6_finish.rpt $(REPORTS)/ && \
	    cp -p $(WORK_HOME)/logs/asap7/precoder/$(ECO_SOURCE)/6_report.log \
	        $(WORK_HOME)/logs/asap7/precoder/$(ECO_SOURCE)/6_report.json $(LOGS)/ && \
	    echo "eco: nothing edited, final outputs taken from $(ECO_SOURCE)"; \
	else \
	    $(ORFS) do-6_final.sdc do-6_report do-gds; \
	fi

# ---------------------------------------------------------------- function

model:
	python3 model/gen_cases.py
	python3 -m pytest -q model/test_model.py

bench:
	signoff run signoff/precoder.toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	scripts/ci.sh

# Latencies and the BIST duration that the interface specification gives,
# measured in RTL simulation
figures:
	scripts/interface_figures.sh $(BUILD)/figures | tee $(BUILD)/figures.txt

# The fault case must show unknown outputs, or the check has lost its teeth.
fourstate:
	scripts/sim_fourstate.sh --out $(BUILD)/fourstate
	scripts/sim_fourstate.sh --out $(BUILD)/fourstate_fault \
	    --fault tests/cases/fourstate_entry_fill_reset.patch | grep -m 3 '^FOURSTATE X at'

# Bench runs that must fail on a one-line fault of the RTL (tests/cases/bad_cases.rst):
# the BIST that skips March C- elements is caught by its duration in the BIST
# bench (tb/precoder_bist_tb.sv).
bench-faults:
	scripts/bench_fault.sh --out $(BUILD)/bench_fault/bist_element_skip \
	    --bench tb/precoder_bist_tb.sv --top precoder_bist_tb \
	    --patch tests/cases/bist_element_skip.patch --test durations \
	    --expect '^BENCH FAIL .*BIST after reset: BIST_START to its status beat took'

# ---------------------------------------------------------------- checks

ODB       ?= $(OUT)/placed.odb

# Standard cells of the final netlist by threshold voltage, SLVT share against
# the specification's 32% (section 9.3).
vt-mix:
	python3 scripts/vt_mix.py $(RESULTS)/6_final.v

# Every path from the BIST write address and data into cal_clk within half a
# core period, on the global placement database; the constraints without that
# bound must fail.
bist-bound:
	mkdir -p $(OUT)
	set -o pipefail; BOUND_SDC=$(REPO)/constraints/func.sdc $(ORFS) run RUN_SCRIPT=$(REPO)/scripts/bist_bound.tcl \
	    RUN_LOG_NAME_STEM=bist_bound | grep -E '^(PASS|FAIL|bist-bound)'
	sed -e '/^set_max_delay \[expr {$$core_period \/ 2.0}\]/,+1d' constraints/func.sdc > $(OUT)/func_unbounded.sdc
	! cmp -s constraints/func.sdc $(OUT)/func_unbounded.sdc
	! BOUND_SDC=$(OUT)/func_unbounded.sdc $(ORFS) run RUN_SCRIPT=$(REPO)/scripts/bist_bound.tcl \
	    RUN_LOG_NAME_STEM=bist_bound_case > $(OUT)/bist_bound_case.txt 2>&1
	grep -m 1 '^FAIL  u_bist/write_' $(OUT)/bist_bound_case.txt

check-floorplan:
	openroad -python -exit -no_splash -threads $(THREADS) scripts/check_floorplan.py \
	    --odb $(ODB) --config flow/config.mk --work $(WORK_HOME) \
	    | tee $(OUT)/check_floorplan_$(notdir $(basename $(ODB))).txt; exit $${PIPESTATUS[0]}

test-checks:
	scripts/test_checks.sh $(ODB)

SIMULATOR ?= verilator

scan-shift:
	python3 scripts/scan_shift.py --odb $(ODB) --out $(OUT)/scan_shift \
	    --simulator $(SIMULATOR) --threads $(THREADS)

.PHONY: hold-report

# Hold repair cells of the ECO stage's layout, counted by cause
HOLD_ODB ?= $(ECO_RESULTS)/6_final.odb

hold-report:
	mkdir -p $(OUT)
	ODB=$(HOLD_ODB) OUT=$(OUT)/hold_cells.json openroad -exit -no_splash -threads 1 scripts/hold_cells.tcl

.PHONY: clock-report

# Clock tree figures of a finished sign-off run, one session per corner side
# by side, each with its table in clock_CORNER.log
CLOCK_RUN ?= $(BUILD)/signoff/precoder

clock-report:
	mkdir -p $(OUT)
	declare -A pids; status=0; \
	for corner in SS TT FF; do \
	    ODB=$(CLOCK_RUN)/layout/final.odb SPEF=$(CLOCK_RUN)/parasitics/$$corner.spef CORNER=$$corner \
	        SDC=constraints/func.sdc OUT=$(OUT)/clock_$$corner.json \
	        openroad -exit -no_splash -threads 1 scripts/clock_tree_report.tcl > $(OUT)/clock_$$corner.log 2>&1 & \
	    pids[$$corner]=$$!; \
	done; \
	for corner in SS TT FF; do \
	    if wait $${pids[$$corner]}; then echo "clock-report: $$corner in $(OUT)/clock_$$corner.json"; \
	    else status=1; echo "clock-report: $$corner failed"; grep -h 'FAIL\|Error' $(OUT)/clock_$$corner.log; fi; \
	done; \
	exit $$status

# Every clock-path pin of a finished sign-off run against the constraints'
# clock-path transition limit, in both modes at every corner, one session each
# side by side; fails on any pin over the limit (scripts/clock_slew.tcl).
.PHONY: clock-slew
clock-slew:
	mkdir -p $(OUT)
	declare -A pids; status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    ODB=$(CLOCK_RUN)/layout/final.odb SPEF=$(CLOCK_RUN)/parasitics/$$corner.spef CORNER=$$corner \
	        SDC=constraints/$$mode.sdc openroad -exit -no_splash -threads 1 scripts/clock_slew.tcl \
	        > $(OUT)/clock_slew_$${mode}_$$corner.log 2>&1 & \
	    pids[$$mode$$corner]=$$!; \
	done; done; \
	for mode in func shift; do for corner in SS TT FF; do \
	    wait $${pids[$$mode$$corner]} || status=1; \
	    grep -h 'clock-slew: \(PASS\|FAIL\|  \)' $(OUT)/clock_slew_$${mode}_$$corner.log | head -n 12 \
	        || { status=1; echo "clock-slew: $$mode $$corner gave no verdict"; tail -n 5 $(OUT)/clock_slew_$${mode}_$$corner.log; }; \
	done; done; \
	exit $$status

# Worst hold slack of each input interface of a finished sign-off run, one
# session per corner side by side (doc/integration.rst, section 7)
input-hold:
	mkdir -p $(OUT)
	declare -A pids; status=0; \
	for corner in SS TT FF; do \
	    ODB=$(CLOCK_RUN)/layout/final.odb SPEF=$(CLOCK_RUN)/parasitics/$$corner.spef CORNER=$$corner \
	        SDC=constraints/func.sdc openroad -exit -no_splash -threads 1 scripts/input_hold.tcl \
	        > $(OUT)/input_hold_$$corner.log 2>&1 & \
	    pids[$$corner]=$$!; \
	done; \
	for corner in SS TT FF; do \
	    wait $${pids[$$corner]} || { status=1; echo "input-hold: $$corner failed"; }; \
	    grep -h 'input hold\|FAIL' $(OUT)/input_hold_$$corner.log; \
	done; \
	exit $$status

picture:
	openroad -exit -no_splash <(echo 'read_db $(OUT)/placed.odb; write_def $(OUT)/placed.def')
	$(PYTHON_EXE) scripts/picture.py --def $(OUT)/placed.def --out $(BUILD)/precoder_placed.png

picture-routed:
	$(PYTHON_EXE) scripts/picture.py --def $(RESULTS)/6_final.def --out $(BUILD)/precoder_routed.png

bumps:
	mkdir -p $(BUILD)/precoder
	openroad -python -exit -no_splash scripts/bump_sources.py --odb $(RESULTS)/2_floorplan.odb \
	    --out $(BUILD)/precoder/power_sources.toml

early:
	signoff run signoff/precoder.toml --early $(ODB)

POWER_ODB  ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)

power-ratio:
	scripts/power_ratio.sh --odb $(POWER_ODB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --variant $(VARIANT) --threads $(THREADS) --out $(BUILD)/power

.PHONY: activity ir-map

# The virus run's activity on the final netlist, over the window that the run
# prints (virus_start_ns to virus_end_ns)
activity:
	scripts/gate_activity.sh --odb $(POWER_ODB) --variant $(VARIANT) --threads $(THREADS) \
	    --out $(OUT)/activity --annotate virus
	mkdir -p $(OUT)/views
	cp $(OUT)/activity/virus.saif $(OUT)/views/precoder_virus.saif

IR_DIR ?= $(BUILD)/signoff/precoder/ir

# Static drop maps of the sign-off's IR run, committed as doc/img/precoder_ir_*.png
ir-map:
	python3 scripts/ir_map.py --ir $(IR_DIR) --sources signoff/power_sources.toml --out doc/img
	mkdir -p $(OUT)/views
	cp doc/img/precoder_ir_vdd.png doc/img/precoder_ir_vss.png $(OUT)/views/
	for net in VDD VSS; do cp $(IR_DIR)/$$net.voltage.csv $(OUT)/views/precoder_ir_$$net.voltage.csv; done

# ---------------------------------------------------------------- hand-off views

# GDS, abstract, timing models, netlist, parasitics and SDC of the routed
# block. VIEWS_FROM=eco takes the ECO stage's database instead.
VIEWS_FROM    ?= final
VIEWS_RESULTS  = $(if $(filter eco,$(VIEWS_FROM)),$(ECO_RESULTS),$(RESULTS))
VIEWS_ODB     ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR     ?= $(OUT)/views
VIEWS_WORK    ?= $(OUT)/views_work
VIEWS_THREADS ?= 3

.PHONY: views views-timing check-views check-views-case

# Every hand-off view: layout, timing, netlist, parasitics and constraints,
# then the virus activity and the IR map of the sign-off run.
views: views-timing activity ir-map

views-timing:
	scripts/write_views.sh --odb $(VIEWS_ODB) --gds $(VIEWS_GDS) --out $(VIEWS_DIR) \
	    --work $(VIEWS_WORK) --variant $(VARIANT) --threads $(VIEWS_THREADS)

check-views:
	mkdir -p $(VIEWS_WORK)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --out $(VIEWS_WORK)/check --variant $(VARIANT) \
	    | tee $(VIEWS_WORK)/check_views.txt; exit $${PIPESTATUS[0]}

# The bad case must fail on the pin it removes, or the check has lost its teeth.
check-views-case:
	mkdir -p $(VIEWS_WORK)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --out $(VIEWS_WORK)/check_case --variant $(VARIANT) \
	    --edit tests/cases/views_lef_missing_pin.py | tee $(VIEWS_WORK)/check_views_case.txt; \
	    test $${PIPESTATUS[0]} -ne 0
	grep '^FAIL  LEF pins against the RTL.*missing: weight_tlast' $(VIEWS_WORK)/check_views_case.txt

# ---------------------------------------------------------------- sign-off

# Every result from a clean checkout: the layout to GDS, the ECO stage on the
# routed database, then the sign-off steps (signoff-run).
signoff: final bumps
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory signoff-run

# The sign-off command on the ECO stage's output, with the project's own
# checks that need nothing from it beside it, and the rest after it. RECORD=1
# writes the run's figures into runs/signoff.csv, to be committed after a
# change that moves them. RELEASE=1 then runs the sign-off command again with
# the release bars (nothing may be open; lock compares the locked files beside
# the checkout, record compares the figures just written), beside the checks
# that follow the first run; the command refuses --record and --release in one
# run.
signoff-run:
	set -o pipefail; status=0; mkdir -p $(OUT); \
	scripts/signoff_checks.sh $(ECO_VARIANT) 4 beside > $(OUT)/checks_beside.txt 2>&1 & checks=$$!; \
	signoff run signoff/precoder.toml -D variant=$(ECO_VARIANT) -j $(THREADS) $(if $(RECORD),--record) \
	    --out $(BUILD)/signoff/precoder | tee $(OUT)/signoff.txt || status=1; \
	wait $$checks || status=1; cat $(OUT)/checks_beside.txt; \
	$(if $(RELEASE),signoff run signoff/precoder.toml -D variant=$(ECO_VARIANT) -j $(THREADS) --release \
	    --out $(BUILD)/signoff/release > $(OUT)/release.txt 2>&1 & release=$$!;) \
	scripts/signoff_checks.sh $(ECO_VARIANT) $(if $(RELEASE),3,$(THREADS)) after || status=1; \
	$(if $(RELEASE),wait $$release || status=1; cat $(OUT)/release.txt;) \
	exit $$status

clean:
	rm -rf $(WORK_HOME) $(BUILD)/precoder
