# ==============================================================================
# clear_loses.sed : clearing write that a stopped counter ignores
# ==============================================================================

s/^\( *if (rst | \)clear) begin/\1(clear \& ~stop)) begin/
