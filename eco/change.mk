# Metal-only change on a frozen layout
# The Makefile includes this only when a change is named on make's command line or in an include of its
# own: CHANGE_RTL_PATCH (its patch of rtl/, tb/, model/ and doc/), CHANGE_DESIGN (its design file, naming
# the patched copy), CHANGE_ECO (its spare-cell operations), CHANGE_CONFIG (its sign-off configuration),
# CHANGE_BASE_DIGEST (the SHA-256 of the frozen base's DEF) and CHANGE_OWNCHECK_RTL (the changed files for
# the own checks' RTL runs).

CHANGE_SOURCE := build/change/source
CHANGE_COPIED := $(shell find rtl tb model doc -type f -not -path '*/__pycache__/*')

.PHONY: change-source
change-source: $(CHANGE_SOURCE).stamp

# Copy afresh and fail on any hunk that does not apply exactly
$(CHANGE_SOURCE).stamp: $(CHANGE_RTL_PATCH) $(CHANGE_COPIED) eco/change.mk
	rm -rf $(CHANGE_SOURCE) $@
	mkdir -p $(CHANGE_SOURCE)
	cp -r rtl tb model doc $(CHANGE_SOURCE)/
	patch -d $(CHANGE_SOURCE) -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 --reject-file=- < $(CHANGE_RTL_PATCH)
	touch $@

# Synthesis of the changed RTL, which the change's equivalence checks compare with
CHANGE_NAME := $(shell sed -n 's/^name = "\(.*\)"/\1/p' $(CHANGE_CONFIG))
CHANGE_DIR := build/change
CHANGE_SYNTH := $(CHANGE_DIR)/synth/$(TOP).v
CHANGE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHANGE_DESIGN)"))["files"]))')

.PHONY: change-synth
change-synth: $(CHANGE_SYNTH)

$(CHANGE_SYNTH): $(CHANGE_SOURCE).stamp $(CHANGE_DESIGN) $(SDC) tools/synth.tcl tools/tools.mk $(KIT_VIEWS)
	rm -rf $(CHANGE_DIR)/synth
	mkdir -p $(CHANGE_DIR)/synth
	$(SYNTHESIS) $(TOP) $(CHANGE_DIR)/synth constraints/acquisition.sdc $(CHANGE_RTL) > $(CHANGE_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(CHANGE_DIR)/synth/synth.log; exit 1; }
	test -s $@

# The metal-only change on the repaired base: patch, route, splice, check and stream
# Its results take the base's names (eco.def, eco.odb, eco.gds) in a folder of their own, so that
# the hand-off and the project's checks run on it as on the base.
CHANGE_RESULTS := $(CHANGE_DIR)/flow
CHANGE_LAYERS ?= met1-met3
CHANGE_SIGNOFF := build/signoff/$(CHANGE_NAME)
CHANGE_BASE_LAYOUT := $(FLOW_RESULTS)/eco
CHANGE_LEFS := --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
    --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef build/kit/$(SRAM).lef

change_patch_inputs := flow/change.tcl $(FLOW_SETTINGS) $(CHANGE_ECO) $(CHANGE_BASE_LAYOUT).odb \
    $(CHANGE_BASE_LAYOUT).def $(FLOW_RESULTS)/scan/chains.txt
change_route_inputs := flow/change_route.tcl flow/splice_def.py flow/change_check.tcl $(FLOW_SETTINGS) \
    $(CHANGE_RESULTS)/patched.def $(CHANGE_RESULTS)/changed_nets.txt $(CHANGE_BASE_LAYOUT).def $(KIT_VIEWS)
change_gds_inputs := flow/gds.py $(CHANGE_RESULTS)/eco.def

# The hand-off runs make again with the change's folder as the results folder, where the base's stage
# rules stand for these files
ifneq ($(FLOW_RESULTS),$(CHANGE_RESULTS))
$(CHANGE_RESULTS)/%.digest: flow-hash-force
	@mkdir -p $(CHANGE_RESULTS)/logs
	@hash="$$(sha256sum $(change_$*_inputs) | sha256sum)"; \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo "$$hash" > $@; echo "change: $* inputs changed"; fi

$(foreach stage,patch route gds,$(eval $(CHANGE_RESULTS)/$(stage).digest: $(change_$(stage)_inputs)))

.PHONY: change
change: $(CHANGE_RESULTS)/eco.def $(CHANGE_RESULTS)/eco.gds

# The patch names the base's cells and nets, so it is applied only to the base whose digest was recorded
$(CHANGE_RESULTS)/patched.def $(CHANGE_RESULTS)/changed_nets.txt $(CHANGE_RESULTS)/chains.txt &: $(CHANGE_RESULTS)/patch.digest
	@digest="$$(sha256sum < $(CHANGE_BASE_LAYOUT).def | cut -d' ' -f1)"; \
	if [ "$$digest" != "$(CHANGE_BASE_DIGEST)" ]; then \
	    echo "change: $(CHANGE_BASE_LAYOUT).def is not the frozen base ($$digest)"; exit 1; fi; \
	echo "change: $(CHANGE_BASE_LAYOUT).def is the frozen base ($$digest)"
	CHANGE_BASE=$(CHANGE_BASE_LAYOUT).odb CHANGE_PATCH=$(CHANGE_ECO) CHANGE_CHAINS=$(FLOW_RESULTS)/scan/chains.txt \
	    CHANGE_RESULTS=$(CHANGE_RESULTS) $(LAYOUT) flow/change.tcl > $(CHANGE_RESULTS)/logs/patch.log 2>&1 \
	    || { tail -20 $(CHANGE_RESULTS)/logs/patch.log; exit 1; }
	@grep "^change:" $(CHANGE_RESULTS)/logs/patch.log | tail -8

# Route only the changed nets, holding every other wire, then splice them into the patched layout
$(CHANGE_RESULTS)/eco.def $(CHANGE_RESULTS)/eco.odb &: $(CHANGE_RESULTS)/route.digest
	rm -f $(CHANGE_RESULTS)/eco.def $(CHANGE_RESULTS)/eco.odb
	FLOW_RESULTS=$(CHANGE_RESULTS) CHANGE_DEF=$(CHANGE_RESULTS)/patched.def CHANGE_NETS=$(CHANGE_RESULTS)/changed_nets.txt \
	    CHANGE_ROUTE_LAYERS=$(CHANGE_LAYERS) $(LAYOUT) flow/change_route.tcl > $(CHANGE_RESULTS)/logs/route.log 2>&1 \
	    || { tail -20 $(CHANGE_RESULTS)/logs/route.log; exit 1; }
	python3 flow/splice_def.py --patched $(CHANGE_RESULTS)/patched.def --routed $(CHANGE_RESULTS)/change_scratch.def \
	    --base $(CHANGE_BASE_LAYOUT).def --changed $(CHANGE_RESULTS)/changed_nets.txt $(CHANGE_LEFS) \
	    --layers $(CHANGE_LAYERS) --out $(CHANGE_RESULTS)/eco.def > $(CHANGE_RESULTS)/logs/splice.log 2>&1 \
	    || { tail -20 $(CHANGE_RESULTS)/logs/splice.log; exit 1; }
	@tail -12 $(CHANGE_RESULTS)/logs/splice.log
	FLOW_RESULTS=$(CHANGE_RESULTS) CHANGE_FINAL_DEF=$(CHANGE_RESULTS)/eco.def CHANGE_NETS=$(CHANGE_RESULTS)/changed_nets.txt \
	    $(LAYOUT) flow/change_check.tcl > $(CHANGE_RESULTS)/logs/check.log 2>&1 \
	    || { tail -20 $(CHANGE_RESULTS)/logs/check.log; rm -f $(CHANGE_RESULTS)/eco.def; exit 1; }
	@grep "^change_check:" $(CHANGE_RESULTS)/logs/check.log

# Stream the change and compare it with the base's GDS layer by layer: only the layers of the change's
# mask set may differ
CHANGE_MASKS ?= mcon met1 via met2 via2 met3

$(CHANGE_RESULTS)/eco.gds: $(CHANGE_RESULTS)/gds.digest $(CHANGE_BASE_LAYOUT).gds
	$(PYTHON_EXE) flow/gds.py --def $(CHANGE_RESULTS)/eco.def --out $@ --work $(CHANGE_RESULTS)/gds \
	    > $(CHANGE_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(CHANGE_RESULTS)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) flow/change_layers.py --base $(CHANGE_BASE_LAYOUT).gds --changed $@ --allow "$(CHANGE_MASKS)" \
	    > $(CHANGE_RESULTS)/logs/layers.log 2>&1 || { tail -20 $(CHANGE_RESULTS)/logs/layers.log; rm -f $@; exit 1; }
	@tail -3 $(CHANGE_RESULTS)/logs/layers.log
	@echo "change: wrote $@"
endif

# Sign-off of the change, the project's own checks on it, and its hand-off with the test top
# The hand-off targets are run with the change's folder in place of the base's; -o keeps make from
# rebuilding its layout with the base's stage rules.
CHANGE_FINAL_NETLIST := $(CHANGE_SIGNOFF)/layout/final.v
CHANGE_HOLD := -o $(CHANGE_RESULTS)/eco.def -o $(CHANGE_RESULTS)/eco.gds -o $(CHANGE_RESULTS)/eco.odb

.PHONY: change-signoff-run change-owncheck change-handoff
change-signoff-run:
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) -D base=$(CHANGE_BASE_LAYOUT) --out $(CHANGE_SIGNOFF) $(SIGNOFF_ARGS)

change-owncheck:
	$(MAKE) owncheck FINAL_NETLIST=$(CHANGE_FINAL_NETLIST) FINAL_LAYOUT=$(CHANGE_RESULTS)/eco.def \
	    FINAL_SPEF=$(CHANGE_SIGNOFF)/parasitics/ss_100C_1v60.spef SIGNOFF_OUT=$(CHANGE_SIGNOFF) \
	    OWNCHECK_DIR=build/owncheck_change OWNCHECK_CHAINS=$(CHANGE_RESULTS)/chains.txt \
	    OWNCHECK_STAGES=$(CHANGE_DIR)/synth/stages OWNCHECK_EQUIVALENCE=build/equivalence_change \
	    OWNCHECK_DESIGN=$(CHANGE_DESIGN) \
	    OWNCHECK_RTL="$(foreach file,$(CHANGE_OWNCHECK_RTL),--replace $(file)=$(CHANGE_SOURCE)/$(file))"

# The hand-off folders are named on the command line, since the base's make exports its own
change-handoff:
	$(MAKE) $(CHANGE_HOLD) handoff-check test-top FLOW_RESULTS=$(CHANGE_RESULTS) VIEWS_SIGNOFF=$(CHANGE_SIGNOFF) \
	    HANDOFF_DIR=$(CHANGE_DIR)/handoff HANDOFF_CHECK_DIR=$(CHANGE_DIR)/handoff_check \
	    HANDOFF_BUDGET_DIR=$(CHANGE_DIR)/handoff_budget TEST_TOP_DIR=$(CHANGE_DIR)/test_top

# The changed nets over the cells around them, for the run record
.PHONY: change-picture
change-picture: $(CHANGE_RESULTS)/eco.def
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(CHANGE_RESULTS) CHANGE_PICTURE_DEF=$(CHANGE_RESULTS)/eco.def \
	    CHANGE_NETS=$(CHANGE_RESULTS)/changed_nets.txt CHANGE_PICTURE=$(CHANGE_DIR)/change_nets.png $(PICTURE_TOOL) flow/change_picture.tcl

# Setup at ss and hold at ff through each changed net, in both functional modes, on sign-off's parasitics
.PHONY: change-paths
change-paths:
	rm -f $(CHANGE_RESULTS)/reports/change_paths.rpt
	for mode in acquisition monitor; do \
	    CHANGE_PATHS_MODE=$$mode CHANGE_SIGNOFF=$(CHANGE_SIGNOFF) CHANGE_PATHS_DEF=$(CHANGE_RESULTS)/eco.def \
	        CHANGE_NETS=$(CHANGE_RESULTS)/changed_nets.txt CHANGE_PATHS_REPORT=$(CHANGE_RESULTS)/reports/change_paths.rpt \
	        FLOW_RESULTS=$(CHANGE_RESULTS) $(LAYOUT) tests/records/change_paths.tcl > $(CHANGE_RESULTS)/logs/change_paths_$$mode.log 2>&1 \
	        || { tail -20 $(CHANGE_RESULTS)/logs/change_paths_$$mode.log; exit 1; }; \
	    grep "^change_paths:" $(CHANGE_RESULTS)/logs/change_paths_$$mode.log; \
	done
