# ==============================================================================
# views.mk : hand-off views of casement_sre and their checks
# ==============================================================================

VIEWS        := $(BUILD)/views
VIEW_CHECKS  := $(VIEWS)/checks
VIEW_MODES   := func shift
HANDOFF_DIR  := views
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)
STA_THREADS  ?= 4
STA          := sta -no_init -threads $(STA_THREADS) -exit

.PHONY: handoff-views view-checks check-abstract check-abstract-bad check-handoff-sdc \
        check-handoff-sdc-bad compare-models compare-models-bad clock-insertion

views: $(VIEW_MODELS) $(HANDOFF_SDCS)

# Runs an sta session into a log, and shows the log's tail when it fails.
define sta_logged
	@mkdir -p $(VIEW_CHECKS)
	@$(1) $(STA) $(2) > $(3) 2>&1 || { grep -v '^Warning' $(3) | tail -20; exit 1; }
endef

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------
# The project's SDC of each mode is read on the final netlist and parasitics
# at SS and written back with every name and number resolved. The session's
# slack is the reference that the hand-off copy must reproduce.
$(VIEWS)/$(BLOCK)_%.sdc: constraints/%.sdc $(RELEASED)/$(BLOCK).def scripts/sdc_slack.tcl
	$(call sta_logged,SLACK_CORNER=ss SLACK_LAYOUT=1 SLACK_SDC=$< SLACK_WRITE=$@,\
	  scripts/sdc_slack.tcl,$(VIEW_CHECKS)/slack_$*_reference.log)

$(VIEW_CHECKS)/slack_%_handoff.log: $(VIEWS)/$(BLOCK)_%.sdc
	$(call sta_logged,SLACK_CORNER=ss SLACK_SDC=$<,scripts/sdc_slack.tcl,$@)

check-handoff-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/slack_$(mode)_handoff.log)
	@status=0; for mode in $(VIEW_MODES); do \
	  python3 scripts/check_handoff_sdc.py --sdc $(VIEWS)/$(BLOCK)_$$mode.sdc \
	    --reference $(VIEW_CHECKS)/slack_$${mode}_reference.log \
	    --handoff $(VIEW_CHECKS)/slack_$${mode}_handoff.log || status=1; \
	done; exit $$status

# The check must fail on the project's own SDC, which reads the sign-off
# helper, and on a copy whose port delays count from the clock pin.
check-handoff-sdc-bad: $(VIEWS)/$(BLOCK)_func.sdc
	@mkdir -p $(VIEW_CHECKS)/bad
	@sed -f tests/cases/drop_reference_pins.sed $< > $(VIEW_CHECKS)/bad/unreferenced.sdc
	$(call sta_logged,SLACK_CORNER=ss SLACK_SDC=$(VIEW_CHECKS)/bad/unreferenced.sdc,\
	  scripts/sdc_slack.tcl,$(VIEW_CHECKS)/bad/slack_unreferenced.log)
	@if python3 scripts/check_handoff_sdc.py --sdc constraints/func.sdc --reference $(VIEW_CHECKS)/slack_func_reference.log \
	  --handoff $(VIEW_CHECKS)/slack_func_reference.log > $(VIEW_CHECKS)/bad/project_sdc.txt; then \
	  echo "check_handoff_sdc passed an SDC that reads the helper"; exit 1; \
	else grep -m2 FAIL $(VIEW_CHECKS)/bad/project_sdc.txt; echo "check_handoff_sdc failed the project's own SDC, as it must"; fi
	@if python3 scripts/check_handoff_sdc.py --sdc $(VIEW_CHECKS)/bad/unreferenced.sdc \
	  --reference $(VIEW_CHECKS)/slack_func_reference.log --handoff $(VIEW_CHECKS)/bad/slack_unreferenced.log \
	  > $(VIEW_CHECKS)/bad/unreferenced.txt; then \
	  echo "check_handoff_sdc passed port delays counted from the clock pin"; exit 1; \
	else grep FAIL $(VIEW_CHECKS)/bad/unreferenced.txt; echo "check_handoff_sdc failed port delays counted from the clock pin, as it must"; fi

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
check-abstract: $(VIEWS)/$(BLOCK).lef
	python3 scripts/check_abstract.py --lef $< --def $(RELEASED)/$(BLOCK).def

# The check must fail on a copy of the abstract with one reserved track
# blocked, and name that track.
check-abstract-bad: $(VIEWS)/$(BLOCK).lef
	@mkdir -p $(VIEW_CHECKS)/bad
	@python3 tests/cases/cover_reserved_track.py --lef $< --def $(RELEASED)/$(BLOCK).def \
	  --out $(VIEW_CHECKS)/bad/covered_track.lef > $(VIEW_CHECKS)/bad/covered_track.txt
	@if python3 scripts/check_abstract.py --lef $(VIEW_CHECKS)/bad/covered_track.lef \
	  --def $(RELEASED)/$(BLOCK).def > $(VIEW_CHECKS)/bad/check_abstract.txt; then \
	  echo "check_abstract passed a blocked reserved track"; exit 1; \
	elif ! grep -qF "closed at $$(cat $(VIEW_CHECKS)/bad/covered_track.txt) " $(VIEW_CHECKS)/bad/check_abstract.txt; then \
	  echo "check_abstract did not name the blocked track ($$(cat $(VIEW_CHECKS)/bad/covered_track.txt))"; exit 1; \
	else grep -F "closed at $$(cat $(VIEW_CHECKS)/bad/covered_track.txt) " $(VIEW_CHECKS)/bad/check_abstract.txt; \
	  echo "check_abstract failed a blocked reserved track, as it must"; fi

# ------------------------------------------------------------------------------
# Timing models against the flat timing
# ------------------------------------------------------------------------------
# Both sides are timed by sta under the func constraints with no driving
# cell and every port delay zero at its clock pin: the netlist with the final
# parasitics, and the model as one cell in a wrapper of the block's ports.
MODEL_SDC     := $(VIEW_CHECKS)/measure.sdc
MODEL_WRAPPER := $(VIEW_CHECKS)/wrapper.v

# The router's timer takes the early delay of the AO32x1 gates before the
# flush, placement and arrival skid registers lower than sta does, so the
# models ask up to 18 ps more hold on fls_, plc_ and arr_ inputs than the
# flat timing (on release 2.0, arr_valid's AO32x1 falls in 23.7 ps against
# 38.2 ps at SS; on release 2.1 with strong port drivers, plc_data[33]'s in
# 18.9 ps against 32.0 ps at 10.6 ps of input slew). The error is on the
# safe side and stays. Each entry is figure:group:bound, and every port of
# the group must lie between the tolerance (10 ps) below the flat figure and
# the bound in ps above it.
MODEL_EXPLAINED := hold:fls_:18 hold:plc_:18 hold:arr_:18

$(MODEL_SDC): $(VIEWS)/$(BLOCK)_func.sdc scripts/compare_timing_model.py
	@mkdir -p $(dir $@)
	python3 scripts/compare_timing_model.py constraints --sdc $< --out $@

$(MODEL_WRAPPER): $(RELEASED)/$(BLOCK).def scripts/compare_timing_model.py
	@mkdir -p $(dir $@)
	python3 scripts/compare_timing_model.py wrapper --netlist $(RELEASED)/$(BLOCK).v --block $(BLOCK) --out $@

$(VIEW_CHECKS)/flat_%.tsv: $(MODEL_SDC) scripts/port_timing.tcl
	$(call sta_logged,PORT_CORNER=$* PORT_SDC=$< PORT_OUT=$@,\
	  scripts/port_timing.tcl,$(VIEW_CHECKS)/flat_$*.log)

$(VIEW_CHECKS)/model_%.tsv: $(VIEWS)/$(BLOCK)_%.lib $(MODEL_SDC) $(MODEL_WRAPPER) scripts/port_timing.tcl
	$(call sta_logged,PORT_CORNER=$* PORT_SDC=$(MODEL_SDC) PORT_OUT=$@ PORT_MODEL=$< \
	  PORT_WRAPPER=$(MODEL_WRAPPER),scripts/port_timing.tcl,$(VIEW_CHECKS)/model_$*.log)

MODEL_CORNERS = $(foreach corner,ss tt ff,--corner $(corner) $(VIEWS)/$(BLOCK)_$(corner).lib \
  $(VIEW_CHECKS)/flat_$(corner).tsv $(VIEW_CHECKS)/model_$(corner).tsv)

compare-models: $(foreach corner,ss tt ff,$(VIEW_CHECKS)/flat_$(corner).tsv $(VIEW_CHECKS)/model_$(corner).tsv)
	python3 scripts/compare_timing_model.py compare --sdc $(MODEL_SDC) $(MODEL_CORNERS) \
	  $(addprefix --explained ,$(MODEL_EXPLAINED)) --table $(VIEW_CHECKS)/timing_models.rst

# $(call model_bad_case,NAME,ARC,PS,TEXT): times a copy of the SS model with
# the ARC arc of arr_valid shifted by PS, and fails unless the comparison
# fails that figure of arr_.
define model_bad_case
	@python3 tests/cases/skew_timing_model.py $(VIEWS)/$(BLOCK)_ss.lib $(VIEW_CHECKS)/bad/$(1).lib --arc $(2) --ps $(3)
	$(call sta_logged,PORT_CORNER=ss PORT_SDC=$(MODEL_SDC) PORT_OUT=$(VIEW_CHECKS)/bad/$(1).tsv \
	  PORT_MODEL=$(VIEW_CHECKS)/bad/$(1).lib PORT_WRAPPER=$(MODEL_WRAPPER),scripts/port_timing.tcl,\
	  $(VIEW_CHECKS)/bad/$(1).log)
	@if python3 scripts/compare_timing_model.py compare --sdc $(MODEL_SDC) --corner ss $(VIEW_CHECKS)/bad/$(1).lib \
	  $(VIEW_CHECKS)/flat_ss.tsv $(VIEW_CHECKS)/bad/$(1).tsv $(addprefix --explained ,$(MODEL_EXPLAINED)) \
	  > $(VIEW_CHECKS)/bad/$(1).txt; then \
	  echo "compare_timing_model passed $(4)"; exit 1; \
	elif ! grep -E "^ss +input $(2) +arr_ .*FAIL" $(VIEW_CHECKS)/bad/$(1).txt | grep -F arr_valid; then \
	  grep FAIL $(VIEW_CHECKS)/bad/$(1).txt; echo "compare_timing_model failed $(4) on another figure"; exit 1; \
	else echo "compare_timing_model failed $(4), as it must"; fi
endef

# The comparison must fail on copies of the SS model whose arcs on arr_valid
# ask 30 ps less setup, 30 ps less hold and 30 ps more hold. Each shift is
# wider than the tolerance and than the 28 ps window that the explained
# arr_ hold allows, and larger than any difference of another arr_ port, so
# the arr_ row fails on arr_valid whatever its difference was before.
compare-models-bad: $(VIEW_CHECKS)/flat_ss.tsv $(MODEL_SDC) $(MODEL_WRAPPER)
	@mkdir -p $(VIEW_CHECKS)/bad
	$(call model_bad_case,setup_short,setup,-30,arr_valid's setup arc 30 ps short)
	$(call model_bad_case,hold_short,hold,-30,arr_valid's hold arc 30 ps short)
	$(call model_bad_case,hold_long,hold,30,arr_valid's hold arc 30 ps long)

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------
$(VIEW_CHECKS)/insertion_%.tsv: $(MODEL_SDC) scripts/clock_insertion.tcl
	$(call sta_logged,INSERTION_CORNER=$* INSERTION_SDC=$< INSERTION_OUT=$@,\
	  scripts/clock_insertion.tcl,$(VIEW_CHECKS)/insertion_$*.log)

clock-insertion: $(foreach corner,ss tt ff,$(VIEW_CHECKS)/insertion_$(corner).tsv)
	@{ head -1 $<; for file in $^; do tail -n +2 $$file; done; } | column -t

# ------------------------------------------------------------------------------
# Hand-off and checks
# ------------------------------------------------------------------------------
# Copies the abstract and the timing models into views/ for commit.
handoff-views: $(VIEWS)/$(BLOCK).lef $(VIEW_MODELS)
	@mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

view-checks:
	@status=0; \
	for check in check-abstract check-handoff-sdc compare-models clock-insertion; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status
