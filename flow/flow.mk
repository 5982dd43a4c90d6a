# Layout stages from floorplan to GDS
# LAYOUT comes from tools/tools.mk. A stage is redone when the content of its inputs changes: each
# stage keeps a hash of its inputs, which is rewritten only when it differs.

FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/panpipe_acq.v)
# The layout is repaired to the faster grade, whose constraints are stricter than the 75 MHz grade's
FLOW_SDC ?= constraints/acquisition_fast.sdc
FLOW_MONITOR_SDC ?= constraints/monitor_fast.sdc
PICTURE_TOOL ?= openroad -no_init -exit
PYTHON_EXE ?= python3

export FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_MONITOR_SDC

FLOW_SETTINGS := flow/settings.tcl
FLOW_KIT := $(or $(KIT_VIEWS),$(wildcard build/kit/*.lef build/kit/*.lib))
FLOW_CONSTRAINTS := $(FLOW_SDC) $(filter-out $(FLOW_SDC),constraints/acquisition.sdc $(wildcard constraints/*.tcl))

floorplan_inputs := flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST) $(FLOW_KIT)
macros_inputs := flow/macros.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/floorplan.odb
pins_inputs := flow/pins.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/macros.odb
pdn_inputs := flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/pins.odb
scan_inputs := flow/scan_replace.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/pdn.odb
place_inputs := flow/place.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/scan.odb
cts_trial_inputs := flow/cts_trial.tcl tools/layout_options.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/place.odb
picture_inputs := flow/picture.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/place.def
stitch_inputs := flow/scan_stitch.tcl $(FLOW_SETTINGS) constraints/shift.sdc $(FLOW_RESULTS)/place.odb
spares_inputs := flow/spares.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/stitch.odb
cts_inputs := flow/cts.tcl tools/layout_options.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/spares.odb
route_inputs := flow/route.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/cts.odb
gds_inputs := flow/gds.py $(FLOW_RESULTS)/final.def

.PHONY: floorplan place cts-trial check-floorplan picture flow-hash-force scan spares cts route gds final

floorplan: $(FLOW_RESULTS)/scan.odb
place: $(FLOW_RESULTS)/place.odb
cts-trial: $(FLOW_RESULTS)/cts_trial.odb
picture: $(FLOW_RESULTS)/panpipe_acq.png
scan: $(FLOW_RESULTS)/stitch.odb
spares: $(FLOW_RESULTS)/spares.odb
cts: $(FLOW_RESULTS)/cts.odb
route: $(FLOW_RESULTS)/final.odb
gds: $(FLOW_RESULTS)/final.gds
final: $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.gds

# Rewrite a stage's input hash only when the content of its inputs has changed
$(FLOW_RESULTS)/%.hash: flow-hash-force
	@mkdir -p $(FLOW_RESULTS)/logs
	@hash="$$(sha256sum $($*_inputs) | sha256sum)"; \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo "$$hash" > $@; echo "flow: $* inputs changed"; fi

# Build each stage's inputs before hashing them
$(foreach stage,floorplan macros pins pdn scan place cts_trial picture stitch spares cts route gds,\
    $(eval $(FLOW_RESULTS)/$(stage).hash: $($(stage)_inputs)))

# Run one stage script, keeping its log
define run_stage
$(LAYOUT) $(1) > $(FLOW_RESULTS)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_RESULTS)/logs/$(2).log; exit 1; }
@echo "flow: $(2) done"
endef

$(FLOW_RESULTS)/floorplan.odb: $(FLOW_RESULTS)/floorplan.hash
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(FLOW_RESULTS)/macros.odb: $(FLOW_RESULTS)/macros.hash
	$(call run_stage,flow/macros.tcl,macros)

$(FLOW_RESULTS)/pins.odb: $(FLOW_RESULTS)/pins.hash
	$(call run_stage,flow/pins.tcl,pins)

$(FLOW_RESULTS)/pdn.odb: $(FLOW_RESULTS)/pdn.hash
	$(call run_stage,flow/pdn.tcl,pdn)

$(FLOW_RESULTS)/scan.odb: $(FLOW_RESULTS)/scan.hash
	$(call run_stage,flow/scan_replace.tcl,scan_replace)

$(FLOW_RESULTS)/place.odb $(FLOW_RESULTS)/place.def $(FLOW_RESULTS)/place.v &: $(FLOW_RESULTS)/place.hash
	$(call run_stage,flow/place.tcl,place)

$(FLOW_RESULTS)/cts_trial.odb: $(FLOW_RESULTS)/cts_trial.hash
	$(call run_stage,flow/cts_trial.tcl,cts_trial)
	@head -10 $(FLOW_RESULTS)/reports/cts_trial.rpt

$(FLOW_RESULTS)/stitch.odb $(FLOW_RESULTS)/scan/panpipe_acq.v $(FLOW_RESULTS)/scan/chains.txt &: $(FLOW_RESULTS)/stitch.hash
	$(call run_stage,flow/scan_stitch.tcl,scan_stitch)

$(FLOW_RESULTS)/spares.odb: $(FLOW_RESULTS)/spares.hash
	$(call run_stage,flow/spares.tcl,spares)

$(FLOW_RESULTS)/cts.odb: $(FLOW_RESULTS)/cts.hash
	$(call run_stage,flow/cts.tcl,cts)
	@cat $(FLOW_RESULTS)/reports/cts.rpt $(FLOW_RESULTS)/reports/cts_wns.rpt

$(FLOW_RESULTS)/final.odb $(FLOW_RESULTS)/final.def &: $(FLOW_RESULTS)/route.hash
	$(call run_stage,flow/route.tcl,route)
	@cat $(FLOW_RESULTS)/reports/final_wns.rpt

# Merge the cell and SRAM layouts into the routed design with the open tools
$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/gds.hash
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_RESULTS)/final.def --out $@ --work $(FLOW_RESULTS)/gds \
	    > $(FLOW_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(FLOW_RESULTS)/logs/gds.log; exit 1; }
	@echo "flow: wrote $@"

$(FLOW_RESULTS)/floorplan.def: $(FLOW_RESULTS)/floorplan.odb

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/place.def $(FLOW_RESULTS)/floorplan.def
	python3 flow/check_floorplan.py --floorplan $(FLOW_RESULTS)/floorplan.def \
	    --placed $(FLOW_RESULTS)/place.def --settings $(FLOW_SETTINGS)

$(FLOW_RESULTS)/panpipe_acq.png: $(FLOW_RESULTS)/picture.hash
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(FLOW_RESULTS)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_RESULTS)/logs/picture.log; exit 1; }
	@echo "flow: wrote $@"

# Sign-off's parasitics and antenna report of the routed design, which the repair reads
# The routed design is expected to miss sign-off, so only a missing report stops the chain here.
# The run's folder follows no FLOW_RESULTS of its own, so give each results folder its own ECO_SIGNOFF.
ECO_SIGNOFF ?= build/signoff_routed
export ECO_SIGNOFF
eco_signoff_files := $(ECO_SIGNOFF)/antenna/antenna.rpt $(ECO_SIGNOFF)/antenna/antenna.log \
    $(ECO_SIGNOFF)/parasitics/ss_100C_1v60.spef $(ECO_SIGNOFF)/parasitics/ff_n40C_1v95.spef
signoff_routed_inputs := $(CONFIG) $(CONFIG:.toml=.limits.toml) $(FLOW_KIT) $(FLOW_RESULTS)/final.def

# Repair of the routed design
eco_inputs := flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) $(FLOW_MONITOR_SDC) constraints/monitor.sdc constraints/shift.sdc \
    $(FLOW_RESULTS)/final.odb $(eco_signoff_files)
eco_gds_inputs := flow/gds.py $(FLOW_RESULTS)/eco.def
$(foreach stage,signoff_routed eco eco_gds,$(eval $(FLOW_RESULTS)/$(stage).hash: $($(stage)_inputs)))

.PHONY: signoff-routed eco
signoff-routed: $(eco_signoff_files)
eco: $(FLOW_RESULTS)/eco.def $(FLOW_RESULTS)/eco.gds

$(eco_signoff_files) &: $(FLOW_RESULTS)/signoff_routed.hash | $(FLOW_RESULTS)/final.gds
	rm -f $(eco_signoff_files)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only slack,antenna -D layout=$(FLOW_RESULTS)/final --out $(ECO_SIGNOFF) \
	    > $(FLOW_RESULTS)/logs/signoff_routed.log 2>&1 || echo "flow: the routed design misses sign-off"
	@grep SIGNOFF $(FLOW_RESULTS)/logs/signoff_routed.log || true
	@for file in $(eco_signoff_files); do test -f $$file || { echo "flow: sign-off wrote no $$file"; exit 1; }; done
	@echo "flow: signoff_routed done"

$(FLOW_RESULTS)/eco.odb $(FLOW_RESULTS)/eco.def $(FLOW_RESULTS)/eco.v $(FLOW_RESULTS)/eco.spef &: $(FLOW_RESULTS)/eco.hash
	$(call run_stage,flow/eco.tcl,eco)
	@cat $(FLOW_RESULTS)/reports/eco_monitor_repaired.rpt $(FLOW_RESULTS)/reports/eco_shift_routed.rpt

$(FLOW_RESULTS)/eco.gds: $(FLOW_RESULTS)/eco_gds.hash
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_RESULTS)/eco.def --out $@ --work $(FLOW_RESULTS)/eco_gds \
	    > $(FLOW_RESULTS)/logs/eco_gds.log 2>&1 || { tail -20 $(FLOW_RESULTS)/logs/eco_gds.log; exit 1; }
	@echo "flow: wrote $@"

# Hand-off views of the repaired layout: the abstract, and a timing model of each functional mode at
# each corner, each in a session of its own, on the parasitics that sign-off extracted from the layout
VIEWS_DIR := $(FLOW_RESULTS)/views
VIEWS_SIGNOFF ?= build/signoff/panpipe_acq
export VIEWS_SIGNOFF
views_modes := acquisition monitor
views_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
views_models := $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),\
    $(VIEWS_DIR)/panpipe_acq_$(mode)_$(corner).lib))
views_inputs := flow/views.tcl $(FLOW_SETTINGS) $(FLOW_KIT) \
    $(sort $(FLOW_CONSTRAINTS) constraints/acquisition.sdc constraints/monitor.sdc) $(FLOW_RESULTS)/eco.odb \
    $(foreach corner,$(views_corners),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)
$(FLOW_RESULTS)/views.hash: $(views_inputs)

.PHONY: views
views: $(VIEWS_DIR)/panpipe_acq.lef $(views_models)

$(VIEWS_DIR)/panpipe_acq.lef: $(FLOW_RESULTS)/views.hash
	$(call run_stage,flow/views.tcl,views_abstract)

$(VIEWS_DIR)/panpipe_acq_acquisition_%.lib: $(FLOW_RESULTS)/views.hash
	VIEWS_MODE=acquisition VIEWS_CORNER=$* $(call run_stage,flow/views.tcl,views_acquisition_$*)

$(VIEWS_DIR)/panpipe_acq_monitor_%.lib: $(FLOW_RESULTS)/views.hash
	VIEWS_MODE=monitor VIEWS_CORNER=$* $(call run_stage,flow/views.tcl,views_monitor_$*)
