# ==============================================================================
# tools.mk : synthesis and layout tools of the flow
# ==============================================================================
# gatesyn synthesizes, laypnr places and routes. The layout scripts under
# flow/ keep to OpenROAD's commands, which laypnr takes.

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 8
PNR           := laypnr -exit

# Runs a command into a stage's log, records the wall time and shows the tail
# of the log when the command fails.
define run_logged
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	$(2) > $(dir $@)$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" > $(dir $@)$(1).time; \
	cat $(dir $@)$(1).time; \
	if [ $$status -ne 0 ]; then tail -20 $(dir $@)$(1).log; exit $$status; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(BUILD)/synth/$(BLOCK).v: $(STAMPS)/synth.sha
	$(call run_logged,synth,$(SYNTH) $(SYNTH_SCRIPT) $(BLOCK) $@ $(dir $@) $(SYNTH_THREADS) constraints/func.sdc $(RTL))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
$(BUILD)/floorplan/$(BLOCK).odb: $(STAMPS)/floorplan.sha
	$(call run_logged,floorplan,$(PNR) flow/stages/floorplan.tcl)

$(BUILD)/place/$(BLOCK).odb: $(STAMPS)/place.sha
	$(call run_logged,place,$(PNR) flow/stages/place.tcl)

$(BUILD)/cts/$(BLOCK).odb: $(STAMPS)/cts.sha
	$(call run_logged,cts,$(PNR) flow/stages/cts.tcl)

$(BUILD)/route/$(BLOCK).odb: $(STAMPS)/route.sha
	$(call run_logged,route,$(PNR) flow/stages/route.tcl)

$(BUILD)/eco/$(BLOCK).odb: $(STAMPS)/eco.sha
	$(call run_logged,eco_func,ECO_MODE=func $(PNR) flow/stages/eco.tcl)
	$(call run_logged,eco_shift,ECO_MODE=shift $(PNR) flow/stages/eco.tcl)

$(BUILD)/final/$(BLOCK).def: $(STAMPS)/final.sha
	$(call run_logged,final,$(PNR) flow/stages/final.tcl)

# One session for each corner, since a timing model written beside another
# corner takes the slow clock-to-output.
$(BUILD)/views/$(BLOCK).lef: $(BUILD)/final/$(BLOCK).def $(BUILD)/views/func.sdc flow/stages/views.tcl
	$(call run_logged,views_ss,VIEW_CORNER=ss $(PNR) flow/stages/views.tcl)
	$(call run_logged,views_ff,VIEW_CORNER=ff $(PNR) flow/stages/views.tcl)

# ------------------------------------------------------------------------------
# Gate of the routed layout
# ------------------------------------------------------------------------------
# The session lists its findings, and the gate holds them to signoff/pending.
$(BUILD)/route/gate.tsv: $(BUILD)/route/$(BLOCK).odb flow/route_gate.tcl
	$(call run_logged,gate,$(PNR) flow/route_gate.tcl)

route-gate: $(BUILD)/route/gate.tsv
	python3 scripts/route_gate.py --findings $< --pending signoff/pending --block $(BLOCK)
