# ==============================================================================
# Makefile : implementation flow and sign-off of casement_sre
# ==============================================================================

BLOCK   := casement_sre
EARLY   := build/signoff_early
CONFIG  := signoff/$(BLOCK).toml

# Banks of the delivered build, as the RTL's default.
NUM_BANKS ?= 5

# CHECK_SYNTH is the synthesized netlist that the checks prove the layout
# against.
BUILD       := build/flow/$(BLOCK)
RELEASED    := $(BUILD)/final
CHECK_SYNTH := $(BUILD)/synth/$(BLOCK).v
STAMPS      := $(BUILD)/stamps

export BLOCK NUM_BANKS BUILD RELEASED

.PHONY: all synth floorplan place cts route eco final gds views early check-floorplan \
        check-floorplan-bad layer-rc route-compare path-groups picture pictures signoff own-checks own-checks-bad ci-flow route-gate \
        check-sram-clocks check-sram-clocks-bad check-spares check-spares-bad \
        clean-flow FORCE

all: $(RELEASED)/$(BLOCK).def

include model/model.mk
include tools/tools.mk
include verify.mk
include views.mk

# ------------------------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------------------------
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_RTL := $(RTL)

TECH        := flow/tech/asap7.tcl
TECH_RC     := flow/tech/asap7_rc.tcl
BLOCK_SETUP := flow/$(BLOCK)/setup.tcl

SYNTH_INPUTS     := $(SYNTH_RTL) constraints/func.sdc $(TECH) $(SYNTH_SCRIPT)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(BLOCK).v $(TECH) $(TECH_RC) $(BLOCK_SETUP) constraints/func.sdc \
                    flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/scan/swap.tcl \
                    flow/stages/floorplan.tcl
# Every layout stage reads the technology and block set-up, the functional
# constraints and the hooks.
HOOKS            := $(TECH) $(TECH_RC) $(BLOCK_SETUP) constraints/func.sdc $(wildcard tools/hooks/*.tcl)
PLACE_INPUTS     := $(BUILD)/floorplan/$(BLOCK).odb flow/$(BLOCK)/spares.tcl flow/scan/stitch.tcl \
                    flow/stages/place.tcl $(HOOKS)
CTS_INPUTS       := $(BUILD)/place/$(BLOCK).odb flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/sram_clocks.tcl flow/scan/order.tcl \
                    flow/stages/cts.tcl $(HOOKS)
ROUTE_INPUTS     := $(BUILD)/cts/$(BLOCK).odb flow/$(BLOCK)/port_drivers.tcl flow/stages/route.tcl $(HOOKS)
ECO_INPUTS       := $(BUILD)/route/$(BLOCK).odb flow/$(BLOCK)/eco.tcl flow/stages/eco.tcl \
                    constraints/shift.sdc $(HOOKS)
FINAL_INPUTS     := $(BUILD)/eco/$(BLOCK).odb flow/stages/final.tcl flow/$(BLOCK)/sram_clocks.tcl $(HOOKS)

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
$(STAMPS)/eco.sha:       $(ECO_INPUTS) FORCE ; $(stamp)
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
eco:       $(BUILD)/eco/$(BLOCK).odb
final:     $(BUILD)/final/$(BLOCK).def
gds:       $(RELEASED)/$(BLOCK).gds
views:     $(RELEASED)/$(BLOCK).gds $(BUILD)/views/$(BLOCK).lef

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout streams the final DEF with the kit's cell layouts. The fake
# memories have no layout and stay empty cells.
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeregfile_64x64.lef)

$(RELEASED)/$(BLOCK).gds: $(RELEASED)/$(BLOCK).def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --out $@ --platform $(FLOW_HOME)/platforms/asap7 \
	  $(addprefix --lef ,$(MACRO_LEFS)) > $(RELEASED)/gds.log 2>&1 || { cat $(RELEASED)/gds.log; exit 1; }
	@tail -1 $(RELEASED)/gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The timing models are written from constraints without the driving cell,
# which would otherwise be counted into every arc of the model.
$(BUILD)/views/func.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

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

# Drawn from the DEF files, without the supply mesh. The congestion map is
# drawn from the global router's report.
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(MACRO_LEFS)

picture: $(BUILD)/place/$(BLOCK).odb
	$(PYTHON_EXE) scripts/draw_layout.py --def $(BUILD)/place/$(BLOCK).def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --title placed --out $(BUILD)/place/layout.png > $(BUILD)/place/picture.log

pictures: picture $(RELEASED)/$(BLOCK).def
	$(PYTHON_EXE) scripts/congestion_map.py --report $(BUILD)/route/congestion_repaired.rpt \
	  --def $(BUILD)/grt/$(BLOCK).def $(addprefix --lef ,$(PICTURE_LEFS)) --out $(BUILD)/grt/congestion.png
	$(PYTHON_EXE) scripts/draw_layout.py --def $(RELEASED)/$(BLOCK).def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --title final --out $(RELEASED)/layout.png > $(RELEASED)/picture.log
	$(PYTHON_EXE) scripts/draw_layout.py --def $(RELEASED)/$(BLOCK).def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --show wires --width 1600 --title routed --out $(RELEASED)/routed.png >> $(RELEASED)/picture.log

# ------------------------------------------------------------------------------
# Wire RC of the estimates
# ------------------------------------------------------------------------------
# Fits each layer's RC to the extraction of the routed layout and rewrites
# the technology table. It is run by hand after a layout change, and the
# stages that read the table then run again.
RC_DIR    := build/layer_rc
RC_SOURCE ?= the routed layout of commit $(shell git rev-parse --short HEAD)

layer-rc: $(BUILD)/route/$(BLOCK).odb $(BUILD)/eco/$(BLOCK).odb
	@mkdir -p $(RC_DIR)
	LENGTHS_OUT=$(RC_DIR)/estimate_lengths.tsv $(PNR) flow/analysis/estimate_lengths.tcl > $(RC_DIR)/lengths.log 2>&1 \
	  || { tail -20 $(RC_DIR)/lengths.log; exit 1; }
	python3 scripts/derive_layer_rc.py --def $(BUILD)/route/$(BLOCK).def --spef $(BUILD)/eco/func.spef \
	  --lengths $(RC_DIR)/estimate_lengths.tsv --out flow/tech/asap7_rc.tcl --source "$(RC_SOURCE)"

# ------------------------------------------------------------------------------
# Global against detailed routes
# ------------------------------------------------------------------------------
# Nets of the worst paths of each end whose estimated and extracted slacks
# differ by over 25 ps, timed both ways, with their global and detailed
# lengths by layer.
COMPARE_DIR := build/route_compare

route-compare: $(BUILD)/route/$(BLOCK).odb $(BUILD)/eco/$(BLOCK).odb
	@mkdir -p $(COMPARE_DIR)
	python3 scripts/route_compare.py ends --estimated-slack $(BUILD)/route/grt_setup_slack.tsv \
	  --extracted-slack $(BUILD)/eco/extracted_setup_slack.tsv --out $(COMPARE_DIR)/ends.txt
	PATH_PARASITICS=spef PATH_SPEF=$(BUILD)/eco/func.spef PATH_ENDS=$(COMPARE_DIR)/ends.txt \
	  PATH_OUT=$(COMPARE_DIR)/paths_extracted.json $(PNR) flow/analysis/path_points.tcl > $(COMPARE_DIR)/paths.log 2>&1
	PATH_PARASITICS=grt PATH_ENDS=$(COMPARE_DIR)/ends.txt \
	  PATH_OUT=$(COMPARE_DIR)/paths_estimated.json $(PNR) flow/analysis/path_points.tcl >> $(COMPARE_DIR)/paths.log 2>&1
	python3 scripts/route_compare.py nets --extracted-paths $(COMPARE_DIR)/paths_extracted.json \
	  --estimated-paths $(COMPARE_DIR)/paths_estimated.json --out $(COMPARE_DIR)/nets.txt
	for stage in grt route; do \
	  ROUTES_STAGE=$$stage ROUTES_NETS=$(COMPARE_DIR)/nets.txt ROUTES_OUT=$(COMPARE_DIR)/$$stage.txt \
	    $(PNR) flow/analysis/net_routes.tcl > $(COMPARE_DIR)/$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/route_compare.py compare --extracted-paths $(COMPARE_DIR)/paths_extracted.json \
	  --estimated-paths $(COMPARE_DIR)/paths_estimated.json --global-routes $(COMPARE_DIR)/grt.txt \
	  --detailed-routes $(COMPARE_DIR)/route.txt --out $(COMPARE_DIR)/nets.tsv | tee $(COMPARE_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Slack differences by register group
# ------------------------------------------------------------------------------
# The worst extracted path of each of the 5,000 worst ends, timed again on the
# estimate, grouped by start and end register with its wire share.
GROUPS_DIR  := build/path_groups
GROUP_PATHS ?= 5000

path-groups: $(BUILD)/eco/$(BLOCK).odb $(BUILD)/route/grt_ss.spef
	@mkdir -p $(GROUPS_DIR)
	PATH_COUNT=$(GROUP_PATHS) PATHS_DIR=$(GROUPS_DIR) $(PNR) flow/analysis/path_wires.tcl > $(GROUPS_DIR)/wires.log 2>&1
	RETIME_IN=$(GROUPS_DIR)/extracted_paths.tsv RETIME_OUT=$(GROUPS_DIR)/path_slack.tsv \
	  $(PNR) flow/analysis/retime_paths.tcl > $(GROUPS_DIR)/retime.log 2>&1
	python3 scripts/path_groups.py $(GROUPS_DIR)/path_wires.tsv $(GROUPS_DIR)/path_slack.tsv \
	  $(BUILD)/eco/extracted_capacitance.tsv $(BUILD)/route/grt_capacitance.tsv | tee $(GROUPS_DIR)/groups.txt

# ------------------------------------------------------------------------------
# Own checks of the layout
# ------------------------------------------------------------------------------
# Stage margins, the correlation of global-route estimates with extraction,
# and the floorplan, threshold, utilization and M7 targets on the routed DEF.
# The SDC sets no clock-path transition limit, so no clock slew check runs.
OWN     := build/own_checks
MARGINS := python3 scripts/check_margins.py --build $(BUILD)
CORRELATE = python3 scripts/correlate.py \
  --estimated-capacitance $(1)/grt_capacitance.tsv --extracted-capacitance $(2)/extracted_capacitance.tsv \
  --estimated-slack $(1)/grt_setup_slack.tsv --extracted-slack $(2)/extracted_setup_slack.tsv \
  --path-slack $(3)

# The 1,000 worst paths of extraction, each timed again on the global-route
# estimate through the same pins.
PATH_SLACK := $(BUILD)/eco/path_slack.tsv

$(STAMPS)/retime.sha: $(BUILD)/eco/$(BLOCK).odb $(BUILD)/eco/extracted_setup_paths.tsv $(BUILD)/route/grt_ss.spef \
                      $(BUILD)/route/clock.spef flow/analysis/retime_paths.tcl $(HOOKS) FORCE ; $(stamp)

$(PATH_SLACK): $(STAMPS)/retime.sha
	$(call run_logged,retime,$(PNR) flow/analysis/retime_paths.tcl)

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------
# The lead of each SRAM's clock over its partner registers at SS, after the
# tree and on the extracted final layout. The check must fail on the tree
# stage's layout with one SRAM hung on the clock port's net.
SRAM_COUNT      := $(shell echo $$(( $(NUM_BANKS) * 3 )))
SRAM_ON_ROOT    := g_bank\[0\].u_bank.u_flushed_sram.u_macro
CHECK_SRAM_CLOCKS = python3 scripts/check_sram_clocks.py --macros $(SRAM_COUNT)

check-sram-clocks: $(BUILD)/final/$(BLOCK).def
	$(CHECK_SRAM_CLOCKS) $(BUILD)/cts/sram_clocks.tsv $(BUILD)/final/sram_clocks.tsv

check-sram-clocks-bad: $(BUILD)/cts/$(BLOCK).odb
	@mkdir -p $(BUILD)/sram_bad
	@SRAM_ON_ROOT='$(SRAM_ON_ROOT)' SRAM_REPORT=$(BUILD)/sram_bad/sram_clocks.tsv \
	  $(PNR) flow/analysis/sram_on_root.tcl > $(BUILD)/sram_bad/report.log 2>&1 || { tail -20 $(BUILD)/sram_bad/report.log; exit 1; }
	@if $(CHECK_SRAM_CLOCKS) $(BUILD)/sram_bad/sram_clocks.tsv; then \
	  echo "check_sram_clocks passed an SRAM on the clock port's net"; exit 1; \
	else echo "check_sram_clocks failed an SRAM on the clock port's net, as it must"; fi

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The spares of the final layout against the floorplan's plan. The check
# must fail on a layout with one spare removed, one spare input left
# floating and one spare output joined to a functional net.
CHECK_SPARES = python3 scripts/check_spares.py $(addprefix --lef ,$(PICTURE_LEFS))
SPARE_BREAKS := missing floating loaded
SPARES_DEF   ?= $(RELEASED)/$(BLOCK).def

check-spares: $(SPARES_DEF)
	$(CHECK_SPARES) --def $<

check-spares-bad: $(SPARES_DEF)
	@mkdir -p $(OWN)/spares-bad
	@for kind in $(SPARE_BREAKS); do \
	  python3 tests/cases/break_spares.py $< $(OWN)/spares-bad/$$kind.def --break $$kind || exit 1; \
	  if $(CHECK_SPARES) --def $(OWN)/spares-bad/$$kind.def > $(OWN)/spares-bad/$$kind.log; then \
	    echo "check_spares passed the $$kind break"; exit 1; \
	  else grep FAIL $(OWN)/spares-bad/$$kind.log | head -3; echo "check_spares failed the $$kind break, as it must"; fi; \
	done

own-checks: $(PATH_SLACK)
	@mkdir -p $(OWN); status=0; \
	echo "=== stage margins"; $(MARGINS) --history $(OWN)/margins.tsv || status=1; \
	echo "=== correlation, $(BUILD)/eco"; $(call CORRELATE,$(BUILD)/route,$(BUILD)/eco,$(PATH_SLACK)) || status=1; \
	echo "=== routed layout"; python3 scripts/check_floorplan.py --def $(RELEASED)/$(BLOCK).def \
	  --floorplan $(BUILD)/floorplan/$(BLOCK).def || status=1; \
	echo "=== SRAM clocks"; $(CHECK_SRAM_CLOCKS) $(BUILD)/cts/sram_clocks.tsv $(BUILD)/final/sram_clocks.tsv || status=1; \
	echo "=== spare cells"; $(MAKE) --no-print-directory check-spares || status=1; \
	exit $$status

# Each own check must fail once on a broken copy of its input: a stage
# margin missed by 1 ps, extracted wires 15% heavier, extracted slack 30 ps
# worse, and a wire laid on a reserved M7 track. The correlation is broken
# from an extraction held against itself, which must pass first.
own-checks-bad: $(PATH_SLACK)
	@rm -rf $(OWN)/bad && mkdir -p $(OWN)/bad/flow/place $(OWN)/bad/flow/cts $(OWN)/bad/flow/grt \
	  $(OWN)/bad/flow/final $(OWN)/bad/route $(OWN)/bad/eco
	@for stage in place grt final; do cp $(BUILD)/$$stage/timing.tsv $(OWN)/bad/flow/$$stage/; done
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $$2 == "ss" { $$3 = 39.0 } { print }' \
	  $(BUILD)/cts/timing.tsv > $(OWN)/bad/flow/cts/timing.tsv
	@if python3 scripts/check_margins.py --build $(OWN)/bad/flow; then \
	  echo "check_margins passed a missed margin"; exit 1; \
	else echo "check_margins failed a missed margin, as it must"; fi
	@cp $(BUILD)/eco/extracted_capacitance.tsv $(OWN)/bad/route/grt_capacitance.tsv
	@cp $(BUILD)/eco/extracted_setup_slack.tsv $(OWN)/bad/route/grt_setup_slack.tsv
	@cp $(BUILD)/eco/extracted_capacitance.tsv $(BUILD)/eco/extracted_setup_slack.tsv $(OWN)/bad/eco/
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$4 = $$3 } { print }' $(PATH_SLACK) > $(OWN)/bad/path_slack.tsv
	@$(call CORRELATE,$(OWN)/bad/route,$(OWN)/bad/eco,$(OWN)/bad/path_slack.tsv) > /dev/null || \
	  { echo "correlate failed an extraction held against itself"; exit 1; }
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$3 = $$3 * 1.15 } { print }' \
	  $(BUILD)/eco/extracted_capacitance.tsv > $(OWN)/bad/eco/extracted_capacitance.tsv
	@if $(call CORRELATE,$(OWN)/bad/route,$(OWN)/bad/eco,$(OWN)/bad/path_slack.tsv); then \
	  echo "correlate passed heavier wires"; exit 1; \
	else echo "correlate failed heavier wires, as it must"; fi
	@cp $(BUILD)/eco/extracted_capacitance.tsv $(OWN)/bad/eco/
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$3 = $$3 - 30 } { print }' \
	  $(OWN)/bad/path_slack.tsv > $(OWN)/bad/path_slack_worse.tsv
	@if $(call CORRELATE,$(OWN)/bad/route,$(OWN)/bad/eco,$(OWN)/bad/path_slack_worse.tsv); then \
	  echo "correlate passed worse slack"; exit 1; \
	else echo "correlate failed worse slack, as it must"; fi
	@python3 scripts/reserve_violation.py $(RELEASED)/$(BLOCK).def $(OWN)/bad/final.def
	@if python3 scripts/check_floorplan.py --def $(OWN)/bad/final.def \
	  --floorplan $(BUILD)/floorplan/$(BLOCK).def > $(OWN)/bad/check_floorplan.log; then \
	  echo "check_floorplan passed a wire on a reserved track"; exit 1; \
	else grep FAIL $(OWN)/bad/check_floorplan.log; echo "check_floorplan failed a wire on a reserved track, as it must"; fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every part runs, and the target fails if any part does.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT   := build/signoff/$(BLOCK)
SIGNOFF_ARGS  ?=
VERIFY_CHECKS := scan-flush xprop equiv random-start view-checks saturate-top

# The own checks only read the built layout, so they run beside the sign-off
# command, each into its log under $(OWN). The synthesis that the command
# proves the layout against is built first, since the equivalence check
# beside it would otherwise build it too late.
signoff: $(RELEASED)/$(BLOCK).gds views $(CHECK_SYNTH)
	@mkdir -p $(OWN); status=0; \
	( $(MAKE) --no-print-directory own-checks > $(OWN)/own-checks.log 2>&1; echo $$? > $(OWN)/own-checks.status; \
	  for check in $(VERIFY_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1; echo $$? > $(OWN)/$$check.status; \
	  done ) & checks=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	wait $$checks; \
	for check in own-checks $(VERIFY_CHECKS); do \
	  echo "=== $$check"; cat $(OWN)/$$check.log; \
	  if [ "$$(cat $(OWN)/$$check.status 2>/dev/null)" != 0 ]; then echo "=== $$check FAILED"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration of the flow
# ------------------------------------------------------------------------------
# The full flow through detailed routing, its gate, the early sign-off run
# on the placed DEF and the floorplan check.
CI_EARLY := build/signoff_ci_early

ci-flow: $(BUILD)/route/$(BLOCK).odb
	@status=0; \
	$(MAKE) --no-print-directory route-gate || status=1; \
	signoff run $(CONFIG) --early $(BUILD)/place/$(BLOCK).def --out $(CI_EARLY) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad || status=1; \
	$(MAKE) --no-print-directory check-sram-clocks-bad || status=1; \
	$(MAKE) --no-print-directory check-spares check-spares-bad SPARES_DEF=$(BUILD)/route/$(BLOCK).def || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD) $(EARLY) $(CI_EARLY) $(OWN)
