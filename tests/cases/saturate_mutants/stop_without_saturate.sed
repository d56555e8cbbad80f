# ==============================================================================
# stop_without_saturate.sed : counter that stops at the top whatever SATURATE
# ==============================================================================

s/^\( *assign stop *= *\)saturate & value\[31\];/\1value[31];/
