# ==============================================================================
# route_gate.tcl : findings on the routed layout for the CI gate
# ==============================================================================

source flow/$::env(BLOCK)/setup.tcl
read_block_views
read_db $::block(build)/route/$::block(name).odb
set ::clock_tree_built 1
puts "Gate: reading constraints"
read_sdc $::block(sdc)
puts "Gate: constraints read"
set_kit_rc
set_thread_count $::block(threads)

set design [ord::get_db_block]
set findings [open $::block(build)/route/gate.tsv w]
puts $findings "check\titem\tvalue\tdetail"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set die [$design getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$design getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend problems "off the manufacturing grid" }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
      lappend problems "overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts $findings "macro\t$name\t[llength $problems]\t[join $problems {, }]"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set open_supply 0
set example ""
foreach inst [$design getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supply
      if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
puts $findings "supply\tpins\t$open_supply\t$example"

# ------------------------------------------------------------------------------
# Unrouted nets
# ------------------------------------------------------------------------------
set unrouted 0
set example ""
foreach net [$design getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$example eq ""} { set example [$net getName] }
  }
}
puts $findings "routing\tunrouted\t$unrouted\t$example"

# ------------------------------------------------------------------------------
# Constraints and slack
# ------------------------------------------------------------------------------
# The ends that check_setup lists, less the inputs that drive nothing and
# the ends that a path delay bounds (the reset synchronizers' first stages).
# The context file's Liberty has no checks on some inputs, so macro pins
# are counted apart.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set listed [sta::redirect_string_end]
set open_ends 0
set open_macro_pins 0
set example ""
foreach name [split $listed "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Warning*" $name]} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set port [get_ports -quiet $pattern]
  if {[llength $port]} {
    if {[get_property $port direction] eq "input"} continue
  } else {
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
      incr open_ends
      if {$example eq ""} { set example $name }
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr open_macro_pins
      continue
    }
  }
  incr open_ends
  if {$example eq ""} { set example $name }
}
puts $findings "constraints\tends\t$open_ends\t$example"
puts $findings "constraints\tmacro_pins\t$open_macro_pins\twithout a check in the macro's Liberty"

extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $::block(build)/route/gate.spef
read_spef $::block(build)/route/gate.spef
foreach corner {ss ff} {
  puts $findings [format "slack\tsetup/func/%s\t%.1f\t" $corner [sta::worst_slack -max -corner $corner]]
  puts $findings [format "slack\thold/func/%s\t%.1f\t" $corner [sta::worst_slack -min -corner $corner]]
}
close $findings
