# Hand-off of the repaired layout
# LAYOUT comes from tools/tools.mk and the stage rules from flow/flow.mk. The folder sits beside the
# results folder (build/handoff for build/flow), and its manifest names the sign-off report that
# judged the layout at each speed grade.

HANDOFF_DIR ?= $(dir $(patsubst %/,%,$(FLOW_RESULTS)))handoff
HANDOFF_CHECK_DIR ?= $(dir $(patsubst %/,%,$(FLOW_RESULTS)))handoff_check
HANDOFF_SIGNOFF_REPORT ?= $(VIEWS_SIGNOFF)/report.json
HANDOFF_FAST_SIGNOFF_REPORT ?= $(dir $(VIEWS_SIGNOFF))panpipe_acq_fast/report.json
HANDOFF_GRADES ?= 75 fast
HANDOFF_RUN ?=
HANDOFF_INTERFACE ?= doc/interface.rst
export HANDOFF_DIR

# Views of both speed grades from the one layout. The 75 MHz grade's functional modes keep their
# names, the faster grade's take the names of its constraints (acquisition_fast, monitor_fast), and
# scan shift, the same at both grades, has one view.
handoff_grade_views := acquisition monitor acquisition_fast monitor_fast
handoff_modes := $(handoff_grade_views) shift
handoff_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_netlists := $(HANDOFF_DIR)/panpipe_acq.v $(HANDOFF_DIR)/panpipe_acq.pg.v
handoff_spef := $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/panpipe_acq_$(corner).spef)
handoff_sdc := $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/panpipe_acq_$(mode).sdc)
handoff_models := $(foreach mode,$(handoff_grade_views),$(foreach corner,$(handoff_corners),\
    $(HANDOFF_DIR)/panpipe_acq_$(mode)_$(corner).lib))
handoff_files := $(HANDOFF_DIR)/panpipe_acq.gds $(HANDOFF_DIR)/panpipe_acq.lef $(handoff_models) \
    $(handoff_netlists) $(handoff_spef) $(handoff_sdc)

handoff_inputs := flow/handoff.tcl $(FLOW_SETTINGS) $(FLOW_KIT) \
    $(sort $(FLOW_CONSTRAINTS) $(foreach mode,$(handoff_modes),constraints/$(mode).sdc)) $(FLOW_RESULTS)/eco.odb
$(FLOW_RESULTS)/handoff.hash: $(handoff_inputs)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/manifest.json

# Copy the layout, the abstract and the timing models
$(HANDOFF_DIR)/panpipe_acq.gds: $(FLOW_RESULTS)/eco.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/panpipe_acq.lef: $(VIEWS_DIR)/panpipe_acq.lef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(handoff_models): $(HANDOFF_DIR)/%.lib: $(VIEWS_DIR)/%.lib
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write the faster grade's timing models beside the views stage's, from the same layout and
# parasitics with the grade's constraints, each mode and corner in a session of its own
# These explicit rules take the faster grade's names from the views stage's pattern rules.
views_fast_models := $(foreach mode,acquisition monitor,$(foreach corner,$(views_corners),\
    $(VIEWS_DIR)/panpipe_acq_$(mode)_fast_$(corner).lib))
views_fast_inputs := flow/views.tcl $(FLOW_SETTINGS) $(FLOW_KIT) \
    $(sort $(FLOW_CONSTRAINTS) $(foreach mode,acquisition monitor,constraints/$(mode).sdc constraints/$(mode)_fast.sdc)) \
    $(FLOW_RESULTS)/eco.odb $(foreach corner,$(views_corners),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)
$(FLOW_RESULTS)/views_fast.hash: $(views_fast_inputs)

$(filter $(VIEWS_DIR)/panpipe_acq_acquisition_fast_%,$(views_fast_models)): \
    $(VIEWS_DIR)/panpipe_acq_acquisition_fast_%.lib: $(FLOW_RESULTS)/views_fast.hash
	VIEWS_MODE=acquisition_fast VIEWS_CORNER=$* $(call run_stage,flow/views.tcl,views_acquisition_fast_$*)

$(filter $(VIEWS_DIR)/panpipe_acq_monitor_fast_%,$(views_fast_models)): \
    $(VIEWS_DIR)/panpipe_acq_monitor_fast_%.lib: $(FLOW_RESULTS)/views_fast.hash
	VIEWS_MODE=monitor_fast VIEWS_CORNER=$* $(call run_stage,flow/views.tcl,views_monitor_fast_$*)

# Write the netlists and the constraints of each mode, each in a session of its own
$(handoff_netlists) &: $(FLOW_RESULTS)/handoff.hash
	HANDOFF_STEP=netlist $(call run_stage,flow/handoff.tcl,handoff_netlist)

# Take the parasitics that sign-off extracted from this layout, which its figures rest on
$(handoff_spef): $(HANDOFF_DIR)/panpipe_acq_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The budgets' reference registers are chosen on the extracted layout
$(handoff_sdc): $(HANDOFF_DIR)/panpipe_acq_%.sdc: $(FLOW_RESULTS)/handoff.hash $(handoff_spef)
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(call run_stage,flow/handoff.tcl,handoff_$*)

# List every file with its size and digest, the commit and the sign-off run of the layout
# The manifest is written again when either grade's sign-off report changes, so that a later run
# of the faster grade's sign-off is recorded.
$(HANDOFF_DIR)/manifest.json: $(handoff_files) flow/handoff_manifest.py $(FLOW_RESULTS)/eco.def \
    $(wildcard $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_FAST_SIGNOFF_REPORT))
	$(PYTHON_EXE) flow/handoff_manifest.py --folder $(HANDOFF_DIR) --layout $(FLOW_RESULTS)/eco.def \
	    --signoff-report $(HANDOFF_SIGNOFF_REPORT) --grade-report fast=$(HANDOFF_FAST_SIGNOFF_REPORT) \
	    --run "$(HANDOFF_RUN)" $(notdir $(handoff_files))

# The integrator's check of the hand-off views at each speed grade
handoff-check: $(HANDOFF_DIR)/manifest.json
	python3 tests/handoff/run.py --handoff $(HANDOFF_DIR) --interface $(HANDOFF_INTERFACE) \
	    --work $(HANDOFF_CHECK_DIR) --grades $(HANDOFF_GRADES)

# Budgets of the top at each speed grade: the clk_cfg against clk_pll window at the pins, and the
# bounds of the two ports that the models can't carry
HANDOFF_BUDGET_DIR ?= $(dir $(patsubst %/,%,$(FLOW_RESULTS)))handoff_budget
TEST_TOP_BUDGET ?= $(HANDOFF_BUDGET_DIR)/budget.json

.PHONY: handoff-budget test-top
handoff-budget: $(TEST_TOP_BUDGET)

$(TEST_TOP_BUDGET): $(HANDOFF_DIR)/manifest.json tests/handoff/clock_budget.py tests/handoff/clock_budget.tcl \
    tests/handoff/grades.py $(KIT_VIEWS)
	python3 tests/handoff/clock_budget.py --handoff $(HANDOFF_DIR) --sram-lib build/kit/$(SRAM).lib \
	    --work $(HANDOFF_BUDGET_DIR) --out $@ --grades $(HANDOFF_GRADES)

# Routed test top around the hand-off views, with the PLL stand-in in the keep-out, laid out once
# and timed at each speed grade
TEST_TOP_DIR ?= $(dir $(patsubst %/,%,$(FLOW_RESULTS)))test_top

test-top: $(HANDOFF_DIR)/manifest.json $(TEST_TOP_BUDGET)
	python3 tests/handoff/top/check.py --handoff $(HANDOFF_DIR) --work $(TEST_TOP_DIR) --budget $(TEST_TOP_BUDGET) \
	    --layout-command "$(LAYOUT)" --grades $(HANDOFF_GRADES)

# The integration notes' picture of the routed test top
.PHONY: test-top-picture
test-top-picture: test-top
	cp $(TEST_TOP_DIR)/top.png doc/test_top.png
