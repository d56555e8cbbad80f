# ==============================================================================
# verify.mk : equivalence, scan shift and reset checks, and CI targets
# ==============================================================================

VERIFY := build/verify

VERIFY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow-corner cells and the SRAM views, as synthesis reads them
VERIFY_LIBERTY = $(shell printf '%s\n' 'source flow/$(BLOCK)/setup.tcl' \
  'puts [concat $$::tech(libs,ss) [lmap m $$::block(macros) {string cat $$::tech(lib_dir)/$$m.lib}]]' | tclsh)

.PHONY: ci ci-function ci-model ci-equiv ci-scan ci-xprop equiv-synth equiv \
        layout-netlist scan-flush scan-flush-bad xprop xprop-rtl xprop-netlist xprop-bad \
        random-start random-start-bad release-count-proof release-count-proof-bad \
        ci-random-start ci-formal

include tools/verify.mk

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so renamed copies of the RVT models stand in for them.
KIT_MODELS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                   asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS    := rtl/macros/fakeram7_64x256.v rtl/macros/fakeregfile_64x64.v
CELL_LIST       := $(VERIFY)/cells/cells.f

$(CELL_LIST): $(KIT_MODEL_FILES)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(KIT_MODEL_FILES) > $@
	@for file in $(KIT_MODEL_FILES); do \
	  for vt in L SL; do \
	    copy=$(dir $@)$$(basename $$file .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done
	@printf '%s\n' $(MACRO_MODELS) >> $@

# ------------------------------------------------------------------------------
# Layout netlist
# ------------------------------------------------------------------------------
# The last stage whose database is not older than that of the stage before
# it, so that a database left from an earlier run is never taken. A stage
# without a netlist of its own gets one written from its database.
LAYOUT_STAGES  := place cts route eco final
LAYOUT_NETLIST := $(VERIFY)/layout/$(BLOCK).v

layout-netlist:
	@mkdir -p $(VERIFY)/layout
	@stage=""; \
	for s in $(LAYOUT_STAGES); do \
	  db=$(BUILD)/$$s/$(BLOCK).odb; \
	  if [ -f $$db ] && { [ -z "$$stage" ] || ! [ $$db -ot $(BUILD)/$$stage/$(BLOCK).odb ]; }; then stage=$$s; fi; \
	done; \
	if [ -z "$$stage" ]; then echo "no placed database under $(BUILD)"; exit 1; fi; \
	echo "$$stage" > $(VERIFY)/layout/stage; \
	netlist=$(BUILD)/$$stage/$(BLOCK).v; \
	if [ -f $$netlist ] && ! [ $$netlist -ot $(BUILD)/$$stage/$(BLOCK).odb ]; then \
	  echo "layout netlist: $$netlist"; cp $$netlist $(LAYOUT_NETLIST); \
	else \
	  echo "layout netlist: written from $(BUILD)/$$stage/$(BLOCK).odb"; \
	  LAYOUT_DB=$(BUILD)/$$stage/$(BLOCK).odb LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	    $(WRITE_LAYOUT_NETLIST) > $(VERIFY)/layout/write.log 2>&1 \
	    || { tail -20 $(VERIFY)/layout/write.log; exit 1; }; \
	fi

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The chains are traced from the netlist, and the simulation shifts a
# pattern through each with the traced length and polarity.
SCAN_BENCH := tests/scan/scan_flush_tb.sv

# $(call scan_flush,DIR,NETLIST): the trace and the simulation as one shell
# command
scan_flush = mkdir -p $(1) && \
  python3 tests/scan/scan_chains.py $(2) --header $(1)/chains.svh && \
  { cat $(CELL_LIST); printf '%s\n' $(2) $(SCAN_BENCH); } > $(1)/files.f && \
  $(call simulate,$(1)/files.f,scan_flush_tb,$(1),$(1)/sim.log)

scan-flush: layout-netlist $(CELL_LIST)
	@$(call scan_flush,$(VERIFY)/scan,$(LAYOUT_NETLIST))

# Two broken copies of the layout netlist: a scan enable tied low, which
# only the simulation finds, and a skipped flop, which the trace finds.
# Each must fail.
SCAN_BREAKS := enable link

scan-flush-bad: layout-netlist $(CELL_LIST)
	@for kind in $(SCAN_BREAKS); do \
	  dir=$(VERIFY)/scan-bad/$$kind; mkdir -p $$dir; \
	  python3 tests/cases/break_scan_chain.py $(LAYOUT_NETLIST) $$dir/$(BLOCK).v --break $$kind || exit 1; \
	  if ( $(call scan_flush,$$dir,$$dir/$(BLOCK).v) ) > $$dir/check.log 2>&1; then \
	    cat $$dir/check.log; echo "scan-flush passed the $$kind break"; exit 1; \
	  else \
	    grep -E "error|ERROR|FAIL" $$dir/check.log | head -5; \
	    echo "scan-flush failed the $$kind break, as it must"; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Unknowns after reset
# ------------------------------------------------------------------------------
XPROP_BENCH := tests/xprop/xprop_tb.sv
XPROP_BREAK := tests/cases/xprop_no_reset.sed

xprop: xprop-rtl xprop-netlist

xprop-rtl: $(VERIFY_RTL)
	@echo "xprop: RTL"
	@mkdir -p $(VERIFY)/xprop
	@printf '%s\n' $(VERIFY_RTL) tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(XPROP_BENCH) > $(VERIFY)/xprop/rtl.f
	@$(call simulate,$(VERIFY)/xprop/rtl.f,xprop_tb,$(VERIFY)/xprop,$(VERIFY)/xprop/rtl.log)

xprop-netlist: $(CHECK_SYNTH) $(CELL_LIST)
	@echo "xprop: $(CHECK_SYNTH)"
	@mkdir -p $(VERIFY)/xprop
	@cat $(CELL_LIST) > $(VERIFY)/xprop/netlist.f
	@printf '%s\n' $(CHECK_SYNTH) $(XPROP_BENCH) >> $(VERIFY)/xprop/netlist.f
	@$(call simulate,$(VERIFY)/xprop/netlist.f,xprop_tb,$(VERIFY)/xprop,$(VERIFY)/xprop/netlist.log)

# The RTL with the reset of the output valid of the skid registers removed
# must fail.
xprop-bad: $(VERIFY_RTL) $(XPROP_BREAK)
	@mkdir -p $(VERIFY)/xprop-bad
	@sed -f $(XPROP_BREAK) rtl/sre_output_skid.sv > $(VERIFY)/xprop-bad/sre_output_skid.sv
	@if cmp -s rtl/sre_output_skid.sv $(VERIFY)/xprop-bad/sre_output_skid.sv; then \
	  echo "$(XPROP_BREAK) no longer changes the RTL"; exit 1; fi
	@printf '%s\n' $(VERIFY_RTL) tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(XPROP_BENCH) \
	  | sed 's|^rtl/sre_output_skid.sv$$|$(VERIFY)/xprop-bad/sre_output_skid.sv|' > $(VERIFY)/xprop-bad/rtl.f
	@if $(call simulate,$(VERIFY)/xprop-bad/rtl.f,xprop_tb,$(VERIFY)/xprop-bad,$(VERIFY)/xprop-bad/rtl.log); then \
	  echo "xprop passed the RTL without a reset"; exit 1; \
	else echo "xprop failed the RTL without a reset, as it must"; fi

# ------------------------------------------------------------------------------
# Random start
# ------------------------------------------------------------------------------
# The bench from random two-state values in every register and memory of the
# design, so that nothing is known before the reset has acted. Every run must
# exit 0 and end in BENCH PASS.
RANDOM_START       := $(VERIFY)/random-start
RANDOM_START_SEEDS := 1 2 3 4
RANDOM_START_TESTS := basic review
RANDOM_START_BREAK := tests/cases/event_queue_double_credit.sed

BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

random_start_files = printf '%s\n' $(VERIFY_RTL) tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(BENCH_FILES)

random-start: $(VERIFY_RTL) $(BENCH_FILES)
	@mkdir -p $(RANDOM_START)
	@$(random_start_files) > $(RANDOM_START)/files.f
	@status=0; \
	for test in $(RANDOM_START_TESTS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(RANDOM_START)/$$test-$$seed.log; \
	    $(call simulate_random_start,$(RANDOM_START)/files.f,$(BENCH_TOP),$(BLOCK),$$seed,+test=$$test,$$log); \
	    exit_code=$$?; \
	    if [ $$exit_code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	      echo "test=$$test from random start $$seed: BENCH PASS"; \
	    else \
	      echo "test=$$test from random start $$seed: exit $$exit_code, see $$log"; \
	      grep -m 5 -E "ERROR|FAIL" $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# An event queue that returns a credit for every arrival as well as for every
# take overflows after reset. The run must fail on the queue's own check.
random-start-bad: $(VERIFY_RTL) $(BENCH_FILES) $(RANDOM_START_BREAK)
	@mkdir -p $(RANDOM_START)/bad
	@sed -f $(RANDOM_START_BREAK) rtl/sre_bank_event_queue.sv > $(RANDOM_START)/bad/sre_bank_event_queue.sv
	@if cmp -s rtl/sre_bank_event_queue.sv $(RANDOM_START)/bad/sre_bank_event_queue.sv; then \
	  echo "$(RANDOM_START_BREAK) no longer changes the RTL"; exit 1; fi
	@$(random_start_files) | sed 's|^rtl/sre_bank_event_queue.sv$$|$(RANDOM_START)/bad/sre_bank_event_queue.sv|' \
	  > $(RANDOM_START)/bad/files.f
	@log=$(RANDOM_START)/bad/review-1.log; \
	if $(call simulate_random_start,$(RANDOM_START)/bad/files.f,$(BENCH_TOP),$(BLOCK),1,+test=review,$$log); then \
	  echo "the random start passed an event queue that overflows"; exit 1; fi; \
	if grep -m 1 -A 1 "event queue overflow" $$log; then \
	  echo "the random start failed on the event queue overflow, as it must"; \
	else \
	  grep -m 5 -E "ERROR|FAIL" $$log; echo "the random start failed, but not on the event queue overflow"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Release count proof
# ------------------------------------------------------------------------------
# Inverting bit 1 of a bank's release-queue count changes nothing at the
# bank's ports, nor at the pins of its memories and clock gates, which the
# proof shows. Its relation and port variants are broken and must fail.
FORMAL            := $(VERIFY)/formal
RELEASE_COUNT_BAD := relation port

# $(call release_count,TASK): one task of the proof in its own folder. sby
# reads the job's files relative to where it runs.
release_count = (cd tests/formal && sby -f -d $(abspath $(FORMAL))/$(1) release_count.sby $(1)) \
  > $(FORMAL)/$(1).log 2>&1

release-count-proof: tests/formal/release_count.sby
	@mkdir -p $(FORMAL)
	@if $(call release_count,hidden); then \
	  grep -m 1 "successful proof" $(FORMAL)/hidden.log; \
	else \
	  tail -5 $(FORMAL)/hidden.log; echo "release count proof did not pass"; exit 1; \
	fi

release-count-proof-bad: tests/formal/release_count.sby
	@mkdir -p $(FORMAL)
	@for task in $(RELEASE_COUNT_BAD); do \
	  $(call release_count,$$task); \
	  if grep -q "DONE (FAIL" $(FORMAL)/$$task.log; then \
	    echo "release count proof failed its $$task variant, as it must"; \
	  else \
	    tail -3 $(FORMAL)/$$task.log; echo "release count proof did not fail its $$task variant"; exit 1; \
	  fi; \
	done

# A bank whose CTRL suppression bits run free gives every memory and clock
# gate, and every port but the SACK port and the suppression count, the same
# inputs and outputs in every cycle as a bank with both bits at 0. Task
# drained holds sack_ready high, and task room assumes the same SACK room at
# stage R in both banks. Tasks stalled and gated_write must fail.
.PHONY: suppress-proof suppress-proof-bad

SUPPRESS_GOOD := drained room
SUPPRESS_BAD  := stalled gated_write

# $(call suppress_writes,TASK): one task of the suppression proof
suppress_writes = (cd tests/formal && sby -f -d $(abspath $(FORMAL))/suppress_$(1) suppress_writes.sby $(1)) \
  > $(FORMAL)/suppress_$(1).log 2>&1

suppress-proof: tests/formal/suppress_writes.sby
	@mkdir -p $(FORMAL)
	@for task in $(SUPPRESS_GOOD); do \
	  if $(call suppress_writes,$$task) && grep -q "DONE (PASS" $(FORMAL)/suppress_$$task.log; then \
	    echo "suppression proof passed its $$task task"; \
	  else \
	    tail -5 $(FORMAL)/suppress_$$task.log; echo "suppression proof did not pass its $$task task"; exit 1; \
	  fi; \
	done

suppress-proof-bad: tests/formal/suppress_writes.sby
	@mkdir -p $(FORMAL)
	@for task in $(SUPPRESS_BAD); do \
	  $(call suppress_writes,$$task); \
	  if grep -q "DONE (FAIL" $(FORMAL)/suppress_$$task.log; then \
	    echo "suppression proof failed its $$task task, as it must"; \
	  else \
	    tail -3 $(FORMAL)/suppress_$$task.log; echo "suppression proof did not fail its $$task task"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# ci-flow comes from the Makefile. .ci/run calls the same targets one by one.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_JOBS            ?=

ci: ci-function ci-model ci-random-start ci-formal ci-flow ci-equiv ci-scan ci-xprop

ci-function:
	signoff run $(CONFIG) --only $(CI_FUNCTION_CHECKS) $(if $(CI_JOBS),-j $(CI_JOBS)) --out build/signoff_ci_function

ci-model:
	python3 -m pytest -q model

ci-random-start:
	$(MAKE) --no-print-directory random-start random-start-bad

ci-formal:
	$(MAKE) --no-print-directory release-count-proof release-count-proof-bad suppress-proof suppress-proof-bad \
	  counter-stop-proof counter-stop-proof-bad

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-synth equiv

ci-scan: ci-flow
	$(MAKE) --no-print-directory scan-flush scan-flush-bad

ci-xprop: ci-flow
	$(MAKE) --no-print-directory xprop xprop-bad

# ------------------------------------------------------------------------------
# Counters at the top
# ------------------------------------------------------------------------------
# Two benches bring counters near 2^31 and 2^32 by a deposit from the bench,
# since no run reaches them by events. One runs the register block alone,
# cycle by cycle with every counter, and the other the top level, through
# the ports and the register crossing. Each run must exit 0 with BENCH PASS.
.PHONY: saturate-top saturate-top-bad

SATURATE       := $(VERIFY)/saturate
SATURATE_BENCH := tests/saturate/saturate_regs_tb.sv tests/saturate/saturate_top_tb.sv
SATURATE_TOPS  := saturate_regs_tb saturate_top_tb
SATURATE_BREAK := tests/cases/saturate_no_stop.sed

# $(call saturate_files,RTL_DIR): the file list with the RTL taken from RTL_DIR
saturate_files = printf '%s\n' $(VERIFY_RTL) tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(SATURATE_BENCH) \
  | sed 's|^rtl/\([^/]*\.sv\)$$|$(1)/\1|'

saturate-top: $(VERIFY_RTL) $(SATURATE_BENCH)
	@mkdir -p $(SATURATE)
	@$(call saturate_files,rtl) > $(SATURATE)/files.f
	@status=0; \
	for top in $(SATURATE_TOPS); do \
	  log=$(SATURATE)/$$top.log; \
	  start=$$(date +%s%N); \
	  $(call simulate_plusargs,$(SATURATE)/files.f,$$top,,$$log); \
	  exit_code=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -E "^(crossing|ports) .* from 7fffffff " $$log; \
	  if [ $$exit_code -eq 0 ] && grep -qx "BENCH PASS" $$log; then \
	    echo "$$top: BENCH PASS, $$((ms / 1000)).$$((ms % 1000 / 100)) s"; \
	  else \
	    echo "$$top: not passed (exit $$exit_code), see $$log"; \
	    grep -m 5 "FAIL" $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# A copy of the RTL whose counters never stop must fail both benches on the
# crossing check.
saturate-top-bad: $(VERIFY_RTL) $(SATURATE_BENCH) $(SATURATE_BREAK)
	@rm -rf $(SATURATE)/bad && mkdir -p $(SATURATE)/bad/rtl
	@cp rtl/*.sv $(SATURATE)/bad/rtl
	@sed -i -f $(SATURATE_BREAK) $(SATURATE)/bad/rtl/sre_event_counter.sv
	@if cmp -s rtl/sre_event_counter.sv $(SATURATE)/bad/rtl/sre_event_counter.sv; then \
	  echo "$(SATURATE_BREAK) no longer changes the RTL"; exit 1; fi
	@$(call saturate_files,$(SATURATE)/bad/rtl) > $(SATURATE)/bad/files.f
	@status=0; \
	for top in $(SATURATE_TOPS); do \
	  log=$(SATURATE)/bad/$$top.log; \
	  if $(call simulate_plusargs,$(SATURATE)/bad/files.f,$$top,,$$log); then \
	    echo "$$top passed counters without the stop"; status=1; \
	  elif grep -m 1 "FAIL crossing" $$log; then \
	    echo "$$top failed counters without the stop on the crossing check, as it must"; \
	  else \
	    grep -m 5 "FAIL" $$log; echo "$$top failed, but not on the crossing check"; status=1; \
	  fi; \
	done; \
	exit $$status

# Mutants of the stop that show only near the top, which the sign-off bench
# never reaches. Each must fail the register block's near-the-top bench.
.PHONY: saturate-mutants

SATURATE_MUTANTS := $(wildcard tests/cases/saturate_mutants/*.sed)

saturate-mutants: $(VERIFY_RTL) $(SATURATE_BENCH) $(SATURATE_MUTANTS)
	@status=0; \
	for mutant in $(SATURATE_MUTANTS); do \
	  name=$$(basename $$mutant .sed); dir=$(SATURATE)/mutants/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl; \
	  sed -i -f $$mutant $$dir/rtl/sre_event_counter.sv; \
	  if cmp -s rtl/sre_event_counter.sv $$dir/rtl/sre_event_counter.sv; then \
	    echo "$$name no longer changes the RTL"; status=1; continue; fi; \
	  $(call saturate_files,rtl) | sed "s|^rtl/\([^/]*\.sv\)$$|$$dir/rtl/\1|" > $$dir/files.f; \
	  if $(call simulate_plusargs,$$dir/files.f,saturate_regs_tb,,$$dir/bench.log); then \
	    echo "$$name: survived the near-the-top bench"; status=1; \
	  elif grep -q "BENCH FAIL [0-9]* mismatches" $$dir/bench.log; then \
	    echo "$$name: killed, $$(grep -m 1 -o 'FAIL [a-z-]* [A-Z_]* [^,]*' $$dir/bench.log)"; \
	  else echo "$$name: the bench did not run to its verdict, see $$dir/bench.log"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Counter stop proofs
# ------------------------------------------------------------------------------
# The counter proofs take one counter of each event width from any state.
# The counter without SATURATE is release 2.0's, rebuilt from rtl/ and its
# patch, with every module and the package renamed r20_NAME.
.PHONY: counter-stop-proof counter-stop-proof-bad

RELEASE_2_0_PATCH  := rtl/release_2_0.patch
RELEASE_2_0_RTL    := $(FORMAL)/release_2_0_rtl
COUNTER_STOP       := $(FORMAL)/counter_stop
COUNTER_STOP_BREAK := tests/cases/saturate_no_stop.sed
COUNTER_WIDTHS     := 1 4 5 10
COUNTER_PROPERTIES := increment hold clear crossing release

# $(call proof_seconds,LOG): the clock time of an sby run
proof_seconds = sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(1)

# Each failing task and the check that it must fail on
COUNTER_STOP_BAD := hold_no_stop:hold_value crossing_no_stop:crossing_bound \
                    release_saturate_free:release_state

# The package with the ID constant of release 2.1 is release 2.1's package,
# renamed. It may differ from release 2.0's in ID_VALUE alone.
$(RELEASE_2_0_RTL)/stamp: $(VERIFY_RTL) $(RELEASE_2_0_PATCH)
	@rm -rf $(dir $@) && mkdir -p $(dir $@) && cp rtl/*.sv $(dir $@)
	@patch -s --fuzz=0 --no-backup-if-mismatch -d $(dir $@) -p2 < $(RELEASE_2_0_PATCH)
	@names=$$(sed -n 's/^\(module\|package\) \+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' $(dir $@)*.sv | paste -sd'|'); \
	sed -E -i "s/\b($$names)\b/r20_&/g" $(dir $@)*.sv; \
	sed -E "s/\b($$names)\b/r20_&/g" rtl/sre_pkg.sv > $(dir $@)sre_pkg_same_id.sv
	@diff $(dir $@)sre_pkg.sv $(dir $@)sre_pkg_same_id.sv | grep '^[<>]' > $(dir $@)id.diff; \
	if [ $$(wc -l < $(dir $@)id.diff) -ne 2 ] || grep -qv ' ID_VALUE = ' $(dir $@)id.diff; then \
	  cat $(dir $@)id.diff; echo "the packages of release 2.0 and 2.1 differ in more than ID_VALUE"; exit 1; fi
	@touch $@

$(COUNTER_STOP)/no_stop/sre_event_counter.sv: rtl/sre_event_counter.sv $(COUNTER_STOP_BREAK)
	@mkdir -p $(dir $@)
	@sed -f $(COUNTER_STOP_BREAK) $< > $@
	@if cmp -s $< $@; then echo "$(COUNTER_STOP_BREAK) no longer changes the counter"; rm $@; exit 1; fi

# $(call counter_stop,TASK): one task of the counter proofs
counter_stop = (cd tests/formal && RELEASE_2_0=$(abspath $(RELEASE_2_0_RTL)) \
  COUNTER_NO_STOP=$(abspath $(COUNTER_STOP)/no_stop/sre_event_counter.sv) \
  sby -f -d $(abspath $(COUNTER_STOP))/$(1) counter_stop.sby $(1)) > $(COUNTER_STOP)/$(1).log 2>&1

counter-stop-proof: tests/formal/counter_stop.sby tests/formal/counter_stop_check.sv $(RELEASE_2_0_RTL)/stamp
	@mkdir -p $(COUNTER_STOP)
	@for property in $(COUNTER_PROPERTIES); do \
	  for width in $(COUNTER_WIDTHS); do \
	    task=$${property}_$$width; log=$(COUNTER_STOP)/$$task.log; \
	    if $(call counter_stop,$$task) && grep -q "DONE (PASS" $$log; then \
	      echo "counter proof $$task: $$(grep -m 1 -o 'successful proof by [a-z-]*' $$log) in $$($(call proof_seconds,$$log)) s"; \
	    else \
	      tail -5 $$log; echo "counter proof $$task did not pass"; exit 1; \
	    fi; \
	  done; \
	done

counter-stop-proof-bad: tests/formal/counter_stop.sby tests/formal/counter_stop_check.sv $(RELEASE_2_0_RTL)/stamp \
                        $(COUNTER_STOP)/no_stop/sre_event_counter.sv
	@mkdir -p $(COUNTER_STOP)
	@for pair in $(COUNTER_STOP_BAD); do \
	  for width in $(COUNTER_WIDTHS); do \
	    task=$${pair%%:*}_$$width; check=$${pair##*:}; log=$(COUNTER_STOP)/$$task.log; \
	    $(call counter_stop,$$task); \
	    if grep -q "DONE (FAIL" $$log && grep -q "Assert failed in counter_stop_check: $$check$$" $$log; then \
	      echo "counter proof $$task failed on $$check, as it must"; \
	    else \
	      tail -3 $$log; echo "counter proof $$task did not fail on $$check"; exit 1; \
	    fi; \
	  done; \
	done
