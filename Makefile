# ==============================================================================
# Makefile : implementation flow and sign-off of casement_sre
# ==============================================================================

BLOCK   := casement_sre
BUILD   := build/flow/$(BLOCK)
STAMPS  := $(BUILD)/stamps
EARLY   := build/signoff_early
CONFIG  := signoff/$(BLOCK).toml

# Banks of the delivered build, as the RTL's default.
NUM_BANKS ?= 5

export BLOCK NUM_BANKS

.PHONY: all synth floorplan place cts route final views early check-floorplan \
        check-floorplan-bad picture signoff clean-flow FORCE

all: final

-include model/model.mk
include tools/tools.mk

# ------------------------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------------------------
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

TECH        := flow/tech/asap7.tcl
BLOCK_SETUP := flow/$(BLOCK)/setup.tcl

SYNTH_INPUTS     := $(RTL) constraints/func.sdc $(TECH) $(SYNTH_SCRIPT)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(BLOCK).v $(TECH) $(BLOCK_SETUP) constraints/func.sdc \
                    flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/scan/swap.tcl \
                    flow/stages/floorplan.tcl
PLACE_INPUTS     := $(BUILD)/floorplan/$(BLOCK).odb flow/scan/stitch.tcl flow/stages/place.tcl \
                    $(wildcard tools/hooks/place.tcl)
CTS_INPUTS       := $(BUILD)/place/$(BLOCK).odb flow/$(BLOCK)/clock.tcl flow/stages/cts.tcl \
                    $(wildcard tools/hooks/cts.tcl)
ROUTE_INPUTS     := $(BUILD)/cts/$(BLOCK).odb flow/stages/route.tcl
FINAL_INPUTS     := $(BUILD)/route/$(BLOCK).odb flow/$(BLOCK)/eco.tcl flow/stages/final.tcl \
                    constraints/shift.sdc

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never for a date, so
# a fresh checkout of unchanged files rebuilds nothing. A stamp file is
# rewritten only when the hash of its inputs differs.
define stamp
	@mkdir -p $(dir $@)
	@(sha256sum $(filter-out FORCE,$^); echo "$(1)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.sha:     $(SYNTH_INPUTS) FORCE ; $(call stamp,NUM_BANKS=$(NUM_BANKS))
$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE ; $(stamp)
$(STAMPS)/place.sha:     $(PLACE_INPUTS) FORCE ; $(stamp)
$(STAMPS)/cts.sha:       $(CTS_INPUTS) FORCE ; $(stamp)
$(STAMPS)/route.sha:     $(ROUTE_INPUTS) FORCE ; $(stamp)
$(STAMPS)/final.sha:     $(FINAL_INPUTS) FORCE ; $(stamp)

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth:     $(BUILD)/synth/$(BLOCK).v
floorplan: $(BUILD)/floorplan/$(BLOCK).odb
place:     $(BUILD)/place/$(BLOCK).odb
cts:       $(BUILD)/cts/$(BLOCK).odb
route:     $(BUILD)/route/$(BLOCK).odb
final:     $(BUILD)/final/$(BLOCK).def
views:     $(BUILD)/views/$(BLOCK).lef

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
# Constraints and taps on the placed layout; the best verdict is PARTIAL.
early: $(BUILD)/place/$(BLOCK).odb
	signoff run $(CONFIG) --early $(BUILD)/place/$(BLOCK).def --out $(EARLY)

check-floorplan: $(BUILD)/place/$(BLOCK).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(BLOCK).def \
	  --floorplan $(BUILD)/floorplan/$(BLOCK).def

# The check must fail on a layout that breaks the floorplan rules.
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	  --floorplan tests/cases/bad_floorplan.def; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else echo "check_floorplan failed the bad layout, as it must"; fi

picture: $(BUILD)/place/$(BLOCK).odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
signoff: final views
	signoff run $(CONFIG)

clean-flow:
	rm -rf $(BUILD) $(EARLY)
