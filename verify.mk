# ==============================================================================
# verify.mk : equivalence, scan shift and reset checks, and CI targets
# ==============================================================================

VERIFY := build/verify

VERIFY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow-corner cells and the SRAM views, as synthesis reads them
VERIFY_LIBERTY = $(shell printf '%s\n' 'source flow/$(BLOCK)/setup.tcl' \
  'puts [concat $$::tech(libs,ss) [lmap m $$::block(macros) {string cat $$::tech(lib_dir)/$$m.lib}]]' | tclsh)

.PHONY: ci ci-function ci-model ci-equiv ci-scan ci-xprop equiv-synth equiv \
        layout-netlist scan-flush scan-flush-bad xprop xprop-rtl xprop-netlist xprop-bad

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

xprop-netlist: $(BUILD)/synth/$(BLOCK).v $(CELL_LIST)
	@echo "xprop: $(BUILD)/synth/$(BLOCK).v"
	@mkdir -p $(VERIFY)/xprop
	@cat $(CELL_LIST) > $(VERIFY)/xprop/netlist.f
	@printf '%s\n' $(BUILD)/synth/$(BLOCK).v $(XPROP_BENCH) >> $(VERIFY)/xprop/netlist.f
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
# Continuous integration
# ------------------------------------------------------------------------------
# ci-flow comes from the Makefile. .ci/run calls the same targets one by one.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_JOBS            ?=

ci: ci-function ci-model ci-flow ci-equiv ci-scan ci-xprop

ci-function:
	signoff run $(CONFIG) --only $(CI_FUNCTION_CHECKS) $(if $(CI_JOBS),-j $(CI_JOBS)) --out build/signoff_ci_function

ci-model:
	python3 -m pytest -q model

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-synth equiv

ci-scan: ci-flow
	$(MAKE) --no-print-directory scan-flush scan-flush-bad

ci-xprop: ci-flow
	$(MAKE) --no-print-directory xprop xprop-bad
