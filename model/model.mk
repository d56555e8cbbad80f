# ============================================================================
# model.mk : protocol and pipeline model checks
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_SOURCE  := model/murphi
MODEL_RUMUR   := rumur --deadlock-detection off --threads 4
MODEL_CC      := cc -O2 -mcx16
MODEL_SECONDS := 300

# ----------------------------------------------------------------------------
# One check: generate, compile, run within the time bound
# ----------------------------------------------------------------------------

# $(1) verifier name, $(2) model file
define model_check
	@command -v rumur > /dev/null || { echo "model: rumur is not on PATH"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_SECONDS) s"; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$(1).log || status=1; \
	grep -A2 "error trace for" $(MODEL_BUILD)/$(1).log || true; \
	echo "model: $(1): $$(grep 'states,' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: model

# The liveness properties are proved on a copy of the protocol model with a
# two-slot window, because the proof does not finish at three slots.
model:
	$(call model_check,sre_protocol,$(MODEL_SOURCE)/sre_protocol.m)
	sed -e 's/^  WIN          : 3;$$/  WIN          : 2;/' \
	    -e 's/^  PSN_MOD      : 12;$$/  PSN_MOD      : 8;/' \
	    -e 's/^  LIVE         : 6;$$/  LIVE         : 4;/' \
	    $(MODEL_SOURCE)/sre_protocol.m > $(MODEL_BUILD)/sre_protocol_live.m
	test $$(grep -c -e '^  WIN          : 2;$$' -e '^  PSN_MOD      : 8;$$' -e '^  LIVE         : 4;$$' \
	        $(MODEL_BUILD)/sre_protocol_live.m) -eq 3
	$(call model_check,sre_protocol_live,$(MODEL_BUILD)/sre_protocol_live.m)
	$(call model_check,sre_pipeline,$(MODEL_SOURCE)/sre_pipeline.m)
