# ==============================================================================
# event_queue_double_credit.sed : bank event queue returning extra credits
# ==============================================================================

s/credit <= take;/credit <= take | in_valid;/
