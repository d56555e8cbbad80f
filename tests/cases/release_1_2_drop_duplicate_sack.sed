# ==============================================================================
# release_1_2_drop_duplicate_sack.sed : release 1.2 bank without duplicate SACKs
# ==============================================================================

s/\.push       (placed_h_valid & placed_h_sack),/.push       (placed_h_valid \& placed_h_sack \& ~placed_h_duplicate),/
