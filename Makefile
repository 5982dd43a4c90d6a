# Panpipe-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk

TOP := panpipe_acq
CONFIG := signoff/$(TOP).toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc constraints/*.tcl)

# Run-time copies of the SRAM views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS := build/kit/$(SRAM).lib build/kit/$(SRAM).lef

.PHONY: kit
kit: $(KIT_VIEWS)

$(KIT_VIEWS) &: flow/kit_views.py
	python3 flow/kit_views.py build/kit

# Synthesis
SYNTH_NETLIST := build/synth/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# One netlist serves both speed grades, so it is built for the faster grade's period
SYNTH_SDC ?= constraints/acquisition_fast.sdc

$(SYNTH_NETLIST): $(RTL) $(SDC) design.json tools/synth.tcl tools/tools.mk $(KIT_VIEWS)
	rm -rf build/synth
	mkdir -p build/synth
	$(SYNTHESIS) $(TOP) build/synth $(SYNTH_SDC) $(RTL) 2>&1 | tee build/synth/synth.log
	test -s $@

# Floorplan, placement and the trial clock tree
-include flow/flow.mk
-include flow/handoff.mk

# A metal-only change on a frozen layout, when one is named (eco/README.rst)
ifdef CHANGE_ECO
include eco/change.mk
endif

# Equivalence of the last netlist through global placement, with its scan chains stitched, and the RTL
PLACED_NETLIST ?= $(FLOW_RESULTS)/scan/$(TOP).v
PLACED_DEF ?= $(FLOW_RESULTS)/stitch.def

# The stitching stage writes its DEF beside its database
$(FLOW_RESULTS)/stitch.def: $(FLOW_RESULTS)/stitch.odb

EQUIVALENCE_DIR ?= build/equivalence

.PHONY: equivalence
equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(PLACED_NETLIST) build/synth/stages $(EQUIVALENCE_DIR)

# Proof that the register port's notify flag stuck at 1 changes nothing at its ports
.PHONY: equivalence-notify
equivalence-notify:
	python3 tests/equivalence_notify/run.py

# Equivalence of the netlist that the sign-off run writes from the repaired layout and the RTL
.PHONY: equivalence-final
equivalence-final: $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(FINAL_NETLIST) build/synth/stages build/equivalence_final

# Constraints and taps on the placed layout
.PHONY: early
early: $(PLACED_DEF) $(KIT_VIEWS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff_early

# Lock, design and the testbench on the RTL
SIGNOFF_JOBS ?= 4

.PHONY: bench
bench: $(KIT_VIEWS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff_bench

# The bench on the RTL at the faster grade's periods
FAST_CONFIG := signoff/$(TOP)_fast.toml

.PHONY: bench-fast
bench-fast: $(KIT_VIEWS)
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff_bench_fast

# The faster grade's design description, written from design.json
.PHONY: fast-design check-fast-design
fast-design:
	python3 signoff/fast_design.py

check-fast-design:
	python3 signoff/fast_design.py --check

# Unit testbenches in the simulator
UNIT_DIR ?= build/unit

.PHONY: unit
unit:
	python3 tests/unit/run.py --out $(UNIT_DIR)

# Mutants of the RTL against the testbench, in CI since the testbench passes
.PHONY: mutants
mutants: $(KIT_VIEWS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff_mutants

# Macros and supplies of the placed layout
.PHONY: placed-layout
placed-layout: $(PLACED_DEF) $(KIT_VIEWS)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(basename $(PLACED_DEF)) --only macros,grid --out build/signoff_placed

# Everything that CI runs; each step runs even where an earlier one failed, and any failure fails
.PHONY: ci
ci:
	$(MAKE) -k check-fast-design unit bench bench-fast mutants equivalence-notify synth place check-floorplan \
	    placed-layout equivalence early

# The project's own checks: scan shift through every chain, no unknown output after reset, the
# switchover test, equivalence with the RTL and the clock report at each corner, on the RTL and
# on the netlist and parasitics that the sign-off run writes from the repaired layout
SIGNOFF_OUT := build/signoff/$(TOP)
FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
FINAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef

# A metal-only change runs them on its own layout with these set: its chains, its synthesis stages,
# its design file and RTL files in place of the base's, and folders of its own
OWNCHECK_DIR ?= build/owncheck
OWNCHECK_CHAINS ?= $(FLOW_RESULTS)/scan/chains.txt
OWNCHECK_STAGES ?= build/synth/stages
OWNCHECK_EQUIVALENCE ?= build/equivalence_final
OWNCHECK_RTL ?=
OWNCHECK_DESIGN ?= design.json

# The faster grade's clk_pll period, at which the unknown-output and switchover checks run again
FAST_PERIOD := $(shell python3 -c 'import json; print(json.load(open("signoff/$(TOP)_fast.design.json"))["clocks"][0]["period_ns"])')

.PHONY: owncheck
owncheck:
	python3 tests/scan/run.py --netlist $(FINAL_NETLIST) --chains $(OWNCHECK_CHAINS) --out $(OWNCHECK_DIR)/scan/run
	python3 tests/xcheck/run.py $(OWNCHECK_RTL) --out $(OWNCHECK_DIR)/xcheck/rtl
	python3 tests/xcheck/run.py $(OWNCHECK_RTL) --netlist $(FINAL_NETLIST) --flop-delay --out $(OWNCHECK_DIR)/xcheck/netlist
	python3 tests/switchover/run.py $(OWNCHECK_RTL) --out $(OWNCHECK_DIR)/switchover/rtl
	python3 tests/switchover/run.py $(OWNCHECK_RTL) --netlist $(FINAL_NETLIST) --flop-delay \
	    --out $(OWNCHECK_DIR)/switchover/netlist
	python3 tests/xcheck/run.py $(OWNCHECK_RTL) --period-ns $(FAST_PERIOD) --out $(OWNCHECK_DIR)/xcheck/rtl_fast
	python3 tests/xcheck/run.py $(OWNCHECK_RTL) --netlist $(FINAL_NETLIST) --flop-delay --period-ns $(FAST_PERIOD) \
	    --out $(OWNCHECK_DIR)/xcheck/netlist_fast
	python3 tests/switchover/run.py $(OWNCHECK_RTL) --period-ns $(FAST_PERIOD) --out $(OWNCHECK_DIR)/switchover/rtl_fast
	python3 tests/switchover/run.py $(OWNCHECK_RTL) --netlist $(FINAL_NETLIST) --flop-delay --period-ns $(FAST_PERIOD) \
	    --out $(OWNCHECK_DIR)/switchover/netlist_fast
	$(EQUIVALENCE) $(FINAL_NETLIST) $(OWNCHECK_STAGES) $(OWNCHECK_EQUIVALENCE) --design $(OWNCHECK_DESIGN)
	python3 tests/clock_report/run.py --db $(firstword $(FINAL_LAYOUT)) --spef $(FINAL_SPEF) \
	    --out $(OWNCHECK_DIR)/clock_report/clock_report.rpt
	for corner in tt_025C_1v80 ff_n40C_1v95; do \
	    python3 tests/clock_report/run.py --db $(firstword $(FINAL_LAYOUT)) --corner $$corner \
	        --spef $(SIGNOFF_OUT)/parasitics/$$corner.spef --out $(OWNCHECK_DIR)/clock_report/clock_report_$$corner.rpt; \
	done

# Each clock gate's sinks and share of edges in both power windows, from the sign-off runs' activity
GATING_OUT ?= build/gating/gating.rst

.PHONY: gating
gating:
	python3 tests/gating/run.py --acquisition $(SIGNOFF_OUT) --standby $(STANDBY_SIGNOFF) --out $(GATING_OUT)

# The README's picture of the repaired layout
.PHONY: layout-picture
layout-picture: $(FLOW_RESULTS)/eco.def
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_RESULTS)/eco.def FLOW_PICTURE=doc/layout.png \
	    FLOW_PICTURE_RESOLUTION=4.8 $(PICTURE_TOOL) flow/picture.tcl

# Placement picture by unit of the repaired layout
UNITS_PICTURE_TITLE ?= Placement by unit, repaired layout

.PHONY: units-picture
units-picture: $(FLOW_RESULTS)/eco.def $(KIT_VIEWS)
	$(PYTHON_EXE) flow/unit_picture.py --def $(FLOW_RESULTS)/eco.def --sram-lef build/kit/$(SRAM).lef \
	    --title "$(UNITS_PICTURE_TITLE)" --out doc/units_placement.png

# Tables of the worst paths and of the repair's cells for a run record, from the sign-off run
RECORD_RUN ?=

.PHONY: records
records:
	python3 tests/records/paths.py --signoff $(SIGNOFF_OUT) --before $(FLOW_RESULTS)/final \
	    --after $(FLOW_RESULTS)/eco --run "$(RECORD_RUN)" --out build/records/paths.rst

# The whole sign-off run of the repaired layout with the block's configuration, the standby
# configuration and the faster grade's, two at a time; the first is followed by the project's own
# checks and the second by the standby power breakdown. The hand-off views, their check and the test
# top follow all three, since the manifest names both grades' reports, and so do the unit
# testbenches, the gating check and the power breakdowns; any failing fails
FINAL_LAYOUT ?= $(FLOW_RESULTS)/eco.def $(FLOW_RESULTS)/eco.gds
STANDBY_CONFIG := signoff/$(TOP)_standby.toml
STANDBY_SIGNOFF := build/signoff/$(TOP)_standby
FAST_SIGNOFF := build/signoff/$(TOP)_fast

# The sub-make keeps the sign-off command off the line that calls it, so that make -n only prints it
.PHONY: signoff signoff-base signoff-standby signoff-fast signoff-run standby-signoff-run fast-signoff-run
signoff: $(SYNTH_NETLIST) $(FINAL_LAYOUT) $(KIT_VIEWS)
	$(MAKE) -k -j2 signoff-base signoff-standby signoff-fast && runs=0 || runs=1; \
	$(MAKE) -k handoff-check test-top unit gating acquisition-power mode3-power || runs=1; exit $$runs

signoff-base:
	$(MAKE) -k -j1 signoff-run owncheck

signoff-standby:
	$(MAKE) -k -j1 standby-signoff-run standby-power

signoff-fast:
	$(MAKE) -k -j1 fast-signoff-run fast-power

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(basename $(firstword $(FINAL_LAYOUT))) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

standby-signoff-run:
	signoff run $(STANDBY_CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(basename $(firstword $(FINAL_LAYOUT))) \
	    --out $(STANDBY_SIGNOFF) $(SIGNOFF_ARGS)

fast-signoff-run:
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(basename $(firstword $(FINAL_LAYOUT))) \
	    --out $(FAST_SIGNOFF) $(SIGNOFF_ARGS)

# Standby power by unit and by class from the standby run's per-instance figures, with the leakage at
# ss and ff on the same activity
.PHONY: standby-power
standby-power: $(KIT_VIEWS)
	python3 tests/records/standby_power.py --signoff $(STANDBY_SIGNOFF) --run "$(RECORD_RUN)" \
	    --work build/standby_power --out build/standby_power/standby_power.rst

# Acquisition power by unit and by class from the block's run, with the same tables, each against run 19
.PHONY: acquisition-power
acquisition-power: $(KIT_VIEWS)
	python3 tests/records/standby_power.py --configuration acquisition --signoff $(SIGNOFF_OUT) --run "$(RECORD_RUN)" \
	    --work build/acquisition_power --out build/acquisition_power/acquisition_power.rst

# The faster grade's acquisition power by unit and by class, each against run 19 at 75 MHz
.PHONY: fast-power
fast-power: $(KIT_VIEWS)
	python3 tests/records/standby_power.py --configuration fast --signoff $(FAST_SIGNOFF) --run "$(RECORD_RUN)" \
	    --work build/fast_power --out build/fast_power/fast_power.rst

# Acquisition power of the bench's mode 3 case on the final netlist at both grades, beside the workload's
.PHONY: mode3-power
mode3-power:
	python3 tests/records/mode3_power.py --configuration acquisition --signoff $(SIGNOFF_OUT) --run "$(RECORD_RUN)" \
	    --work build/mode3_power/acquisition --out build/mode3_power/acquisition.rst
	python3 tests/records/mode3_power.py --configuration fast --signoff $(FAST_SIGNOFF) --run "$(RECORD_RUN)" \
	    --work build/mode3_power/fast --out build/mode3_power/fast.rst
