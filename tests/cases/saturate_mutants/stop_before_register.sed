# ==============================================================================
# stop_before_register.sed : stop ahead of the increment register
# ==============================================================================

s/^\( *increment <= \)node\[0\];/\1stop ? '0 : node[0];/
s/^\( *assign increment_used = \)stop ? '0 : increment;/\1increment;/
