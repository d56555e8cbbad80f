# ==============================================================================
# eco.tcl : timing clean-up of casement_sre on extracted parasitics
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
set design [ord::get_db_block]
set before {}
foreach inst [$design getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Each repair runs only where its check misses, since a setup repair with
# nothing to mend still rebuilds logic and strips the wires of what it
# touches.
proc misses {min_max} {
  set margin [expr {$min_max eq "-min" ? $::tech(hold_margin,final) : 0}]
  expr {[sta::worst_slack $min_max -corner ss] < $margin || [sta::worst_slack $min_max -corner ff] < $margin}
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# An input that lost its buffer to a setup repair (sack_ready in run 020)
# gets one again beside its pin. The buffer is kept out of the repairs
# below, which would take it out once more.
set core [$design getCoreArea]
foreach port [unbuffered_ports] {
  lassign [[$design findBTerm $port] getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set buffer [insert_buffer -net [get_nets $port] -buffer_cell $::block(port_buffer) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  puts "ECO: buffer [get_full_name $buffer] after port $port"
}

if {[misses -max]} {
  repair_timing -setup -setup_margin $::tech(setup_margin,final)
}
if {[misses -min]} {
  repair_timing -hold -hold_margin $::tech(hold_margin,final) -setup_margin $::tech(setup_margin,final)
}
repair_held_nets 0
detailed_placement

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
# Every net on a new, resized or moved cell loses its wires, so that the
# router lays it anew instead of keeping wires that miss the new pins.
set touched {}
foreach inst [$design getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::block(build)/eco/drc.rpt -verbose 1
