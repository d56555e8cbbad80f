# ==============================================================================
# verify.mk : simulator and equivalence tool of the checks
# ==============================================================================
# Poppy simulates, eqcheck proves netlists against the RTL, gatesyn writes
# the RTL reference for eqcheck and laypnr writes netlists of layout
# databases. verify.mk at the top holds the rules that name none of them.

verify_space := $(empty) $(empty)
verify_comma := ,

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,INCLUDE_DIR,LOG): a four-state run from X as
# one shell command, which fails when the run does. The kit's cell models
# run without their specify blocks.
simulate = ( poppy sim --timescale 1ns/1ps -nospecify -I $(3) -f $(1) --top $(2) > $(4) 2>&1; \
  status=$$?; grep -E "PASS|FAIL|ERROR" $(4) | head -20; exit $$status )

# $(call simulate_random_start,FILE_LIST,TOP,MODULE,SEED,PLUSARGS,LOG): a run
# in which every instance of MODULE starts from random two-state values drawn
# from SEED, as one shell command that fails when the run does.
simulate_random_start = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) \
  --two-state=random:$(4) --two-state-module $(3) $(5) > $(6) 2>&1

# $(call simulate_plusargs,FILE_LIST,TOP,PLUSARGS,LOG): a four-state run from
# X with plusargs, as one shell command that fails when the run does. Short
# runs are quickest on one simulation thread, and the build is held to four.
simulate_plusargs = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4 \
  -f $(1) --top $(2) $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Layout netlists
# ------------------------------------------------------------------------------
WRITE_LAYOUT_NETLIST := laypnr -exit tests/scan/write_netlist.tcl

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_THREADS := 4
EQUIV_BUDGET  := 1800
EQUIV_REF     := $(VERIFY)/reference/$(BLOCK).v

# The reference takes the RTL's default parameters, so a build with other
# banks is refused rather than compared against the wrong design.
RTL_NUM_BANKS = $(shell sed -n 's/.*parameter int NUM_BANKS *= *\([0-9]*\).*/\1/p' rtl/$(BLOCK).sv)

$(EQUIV_REF): $(VERIFY_RTL) flow/tech/asap7.tcl flow/$(BLOCK)/setup.tcl
	@if [ "$(NUM_BANKS)" != "$(RTL_NUM_BANKS)" ]; then \
	  echo "reference: NUM_BANKS=$(NUM_BANKS) differs from the RTL default $(RTL_NUM_BANKS)"; exit 1; fi
	@mkdir -p $(dir $@)
	@echo "reference: $@"
	@gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(VERIFY_LIBERTY)) --remove-port scan_out \
	  --findings $@.findings --threads $(EQUIV_THREADS) -o $@ $(VERIFY_RTL) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# Takes scan_out off a netlist's copy, as the reference lacks it.
drop_scan_out = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(1) > $(2) && \
  if grep -qE '^\s*output\s.*\bscan_out\b' $(2); then echo "scan_out is still a port of $(2)"; exit 1; fi

# Takes the spare flops off a netlist's copy, each output held at 0. Their
# only loads are scan inputs, which scan_en at 0 masks, but eqcheck pairs
# every register pin and ends with no answer (exit 2, unmatched-registers)
# where a scan input rests on a register without a partner. Its own setting
# for such registers (unread: spare) works only with free registers and a
# reset. The spare gates stay, without loads, and are not dropped.
drop_spare_flops = perl -pi -e 'BEGIN { $$/ = ";" } if (/^\s*SDFH\w+\s+spare_\w+\s*\(/ && /\.QN\((\w+)\)/) { $$_ = "\n assign $$1 = 1\x27b0;" }' $(1) && \
  echo "spare flops taken off the copy: $$(grep -c '^ assign spare_\w* = 1.b0;' $(1))"

# $(call equivalence,NAME,JOB,GOLDEN,NETLIST): proves NETLIST against GOLDEN
# with the job template tools/eqcheck/JOB.yaml.in, in build/verify/NAME.
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder on copies one folder below. Exit 0
# alone passes; 2 is no answer and fails. The instances that it drops must
# be the taps and fill, which have no function.
define equivalence
	@rm -rf $(VERIFY)/$(1) && mkdir -p $(VERIFY)/$(1)/in
	@cp $(3) $(VERIFY)/$(1)/in/golden.v
	@if [ -f $(3).boxes ]; then cp $(3).boxes $(VERIFY)/$(1)/in/golden.v.boxes; fi
	@$(call drop_scan_out,$(4),$(VERIFY)/$(1)/in/net.v)
	@$(call drop_spare_flops,$(VERIFY)/$(1)/in/net.v)
	@sed -e "s|@TOP@|$(BLOCK)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  -e "s|@LIBERTY@|$(subst $(verify_space),$(verify_comma) ,$(foreach lib,$(VERIFY_LIBERTY),'$(lib)'))|" \
	  tools/eqcheck/$(2).yaml.in > $(VERIFY)/$(1)/job.yaml
	@echo "$(4) against $(3)" > $(VERIFY)/$(1)/inputs.txt
	@cd $$(readlink -f $(VERIFY)/$(1)) && start=$$(date +%s) && \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "$(4) against $(3): exit $$status in $$(( $$(date +%s) - start )) s"; \
	  grep -h "Verdict" run.log | tail -1 | sed 's/^.*Verdict/Verdict/' | tee verdict.txt; \
	  if [ $$status -eq 0 ]; then \
	    dropped=$$(python3 -c 'import json; print(json.load(open("report.json"))["counted"]["instances_dropped"][1])'); \
	    physical=$$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)\w*\s' in/net.v); \
	    if [ "$$dropped" != "$$physical" ]; then \
	      echo "$$dropped instances of the netlist were dropped, but only $$physical have no function"; status=1; \
	    fi; \
	  fi; \
	  exit $$status
endef

# ------------------------------------------------------------------------------
# Equivalence targets
# ------------------------------------------------------------------------------
# The layout netlist is proved against the synthesized netlist, register by
# register, and that netlist against the RTL. A direct proof of the placed
# netlist against the RTL ended with no answer (exit 2) after 18 minutes.
EQUIV_SYNTH      := $(CHECK_SYNTH)
EQUIV_SYNTH_COPY := $(VERIFY)/equiv-synth/synth.v

# The layout is compared with the copy that was proved, not with the file,
# which the flow may have rewritten since.
$(VERIFY)/equiv-synth/passed: $(EQUIV_REF) $(EQUIV_SYNTH)
	$(call equivalence,equiv-synth,rtl,$(EQUIV_REF),$(EQUIV_SYNTH))
	@cp $(VERIFY)/equiv-synth/in/net.v $(EQUIV_SYNTH_COPY)
	@touch $@

equiv-synth: $(VERIFY)/equiv-synth/passed
	@cat $(VERIFY)/equiv-synth/inputs.txt $(VERIFY)/equiv-synth/verdict.txt

equiv: $(VERIFY)/equiv-synth/passed layout-netlist
	$(call equivalence,equiv,layout,$(EQUIV_SYNTH_COPY),$(LAYOUT_NETLIST))
