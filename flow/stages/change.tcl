# ==============================================================================
# change.tcl : functional change joined to the released routed database
# ==============================================================================
# Reads the final database of the base release and adds the cells of the
# separately synthesized change logic. No cell of the base moves. New cells
# take free sites near their loads, fill is taken out only where a new cell
# goes, and only the nets of new or rewired pins are routed again.

source flow/$::env(BLOCK)/setup.tcl
set report_dir $::block(build)/change
file mkdir $report_dir
open_stage final
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)
set design [ord::get_db_block]
set db [ord::get_db]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc is_register {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

# The router records the changes from here on.
global_route -start_incremental

# ------------------------------------------------------------------------------
# Change logic and its joins
# ------------------------------------------------------------------------------
source $report_dir/change_cells.tcl
set change_join {}
set change_takeover {}
set change_tree {}
source flow/$::block(name)/change.tcl

# Clock leaf bounds, which the environment can override to test the stop
foreach key {change_leaf_load change_leaf_pin change_leaf_wire change_leaf_reach} {
  set variable [string toupper $key]
  if {[info exists ::env($variable)]} {
    set ::block($key) $::env($variable)
  }
  if {![info exists ::block($key)] || ![string is double -strict $::block($key)]} {
    error "the block gives no $key"
  }
}

dict for {port direction} $change_ports {
  set kind [expr {[dict exists $change_join $port] ? "join" :
                  [dict exists $change_takeover $port] ? "takeover" :
                  [dict exists $change_tree $port] ? "tree" : ""}]
  if {$kind eq ""} {
    error "port $port of the change logic has no join"
  }
  if {($direction eq "output") != ($kind eq "takeover")} {
    error "port $port is an $direction joined by $kind"
  }
}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------
# Registers are created as scan flops, as the base's were after its
# floorplan.
set before {}
foreach inst [$design getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set nets {}
proc change_net {name} {
  global nets design
  if {![dict exists $nets $name]} {
    set net [$design findNet $name]
    if {$net ne "NULL"} {
      error "net $name exists in the base"
    }
    dict set nets $name [odb::dbNet_create $design $name]
  }
  dict get $nets $name
}

set added {}
set tree_pins {}
set rewired {}
foreach cell $change_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  # Brackets are escaped, as in every name that the netlist reader stored,
  # so that the DEF, the netlist and the SPEF name the cell alike.
  set inst [odb::dbInst_create $design $lib_master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists in the base"
  }
  lappend added $inst
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $change_ports $net]} {
      if {[dict exists $change_join $net]} {
        $iterm connect [dict get $change_join $net]
      } elseif {[dict exists $change_tree $net]} {
        lappend tree_pins [list $iterm $net]
      } else {
        $iterm connect [change_net "change_[string map {[ _ ] {}} $net]"]
      }
    } else {
      $iterm connect [change_net $net]
    }
  }
}

dict for {port iterms} $change_takeover {
  set net [change_net "change_[string map {[ _ ] {}} $port]"]
  foreach iterm $iterms {
    lappend rewired [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "Change: [llength $added] cells, [dict size $nets] new nets, [llength $rewired] pins taken over"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that drive its inputs and
# read its outputs, new cells at their current places, and the legalizer
# then takes the nearest free sites. A register goes to the cells that read
# it, so that a long wire ends at its input and a full cycle. Only fill
# near each start is lifted, in windows that grow until they hold three
# times the cell's width beside what earlier cells took, and the lifted
# fill that no new cell covers goes back in its place.
proc anchors {inst} {
  set points {}
  set register [is_register $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set input [$iterm isInputSignal]
    if {$register && $input} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend points [$other getInst]
      }
    }
  }
  return $points
}

set core [$design getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}
foreach inst $added {
  dict set position $inst $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour [anchors $inst] {
      if {[dict exists $position $neighbour]} {
        lassign [dict get $position $neighbour] x y
      } else {
        lassign [$neighbour getLocation] x y
        set x [expr {$x * 1.0}]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set fill_masters $::tech(fill_cells)
foreach inst $added {
  lassign [dict get $position $inst] x y
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc legalize {cells} {
  global design db fill_masters
  set window [ord::microns_to_dbu $::block(change_fill_window)]

  # Fill near the starts, found through a grid of 2 um squares
  set bucket [ord::microns_to_dbu 2.0]
  set grid {}
  foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] x y
    dict lappend grid [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $inst
  }
  set lift {}
  set claimed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set free 0
    for {set radius $window} {$free < 3 * $width} {incr radius $window} {
      if {$radius > 20 * $window} {
        error "no free sites within [ord::dbu_to_microns $radius] um of [$inst getName]"
      }
      set free 0
      for {set gx [expr {($x - $radius) / $bucket}]} {$gx <= ($x + $radius) / $bucket} {incr gx} {
        for {set gy [expr {($y - $radius) / $bucket}]} {$gy <= ($y + $radius) / $bucket} {incr gy} {
          set key [list $gx $gy]
          if {![dict exists $grid $key]} continue
          foreach fill [dict get $grid $key] {
            dict set lift [$fill getName] $fill
            incr free [[$fill getMaster] getWidth]
          }
          if {[dict exists $claimed $key]} {
            incr free -[dict get $claimed $key]
          }
        }
      }
    }
    dict incr claimed [list [expr {$x / $bucket}] [expr {$y / $bucket}]] [expr {2 * $width}]
  }
  set lifted {}
  dict for {name fill} $lift {
    lappend lifted [list $name [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
    odb::dbInst_destroy $fill
  }

  # Legalization of the new cells alone
  set held {}
  foreach inst [$design getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }

  # Lifted fill goes back wherever no new cell covers it.
  set covered {}
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach fill $lifted {
    lassign $fill name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $covered $y]} {
      foreach span [dict get $covered $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} { set clear 0; break }
      }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $design [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix CHANGE_FILL_ $fill_masters
  puts "Change: [llength $cells] cells placed, [expr {[llength $lifted] - $restored}] of [llength $lifted] lifted fill cells taken out"
}

# No cell of the base may move or change, except fill.
proc check_base {before skip} {
  global design fill_masters
  foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lsearch -exact $skip $inst] >= 0} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $before $name]} {
      error "base cell $name moved or changed: [dict get $before $name] -> $now"
    }
  }
  foreach name [dict keys $before] {
    if {[lindex [dict get $before $name] 0] in $fill_masters} continue
    if {[$design findInst $name] eq "NULL"} {
      error "base cell $name was removed"
    }
  }
}

legalize $added
check_base $before $added

# ------------------------------------------------------------------------------
# Clock, reset and scan
# ------------------------------------------------------------------------------
# New registers hang on clock leaves, the nets of base registers whose clock
# comes from the clock port through buffers alone. Cells that read the reset
# take the nearest net of its tree with the same polarity. Each new register
# enters the scan chain just ahead of the nearest base register.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {point candidates} {
  set best ""
  set best_distance inf
  foreach {location item} $candidates {
    set d [distance $point $location]
    if {$d < $best_distance} {
      set best $item
      set best_distance $d
    }
  }
  return $best
}

# The clock port that a net carries through buffers alone, or nothing for
# a gated or inverted clock.
proc clock_source {net} {
  global clock_sources
  set start $net
  if {[info exists clock_sources($start)]} { return $clock_sources($start) }
  set source ""
  while {1} {
    set port [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
    if {[llength $port]} { set source [lindex $port 0]; break }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} break
    set cell [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  set clock_sources($start) $source
  return $source
}

set base_registers {}
set base_leaves {}
foreach inst [$design getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || ![is_register $inst]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} continue
  if {[clock_source $clock] ne [dict get $change_tree clk]} continue
  lappend base_registers [$inst getLocation] $inst
  lappend base_leaves [$inst getLocation] $clock
}

dict for {port root} $change_tree {
  if {$port eq "clk"} continue
  set polarity [dict create $root 1]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set cell [$sink getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $polarity $next]} continue
        dict set polarity $next [expr {[dict get $polarity $net] ^ $flip}]
        lappend queue $next
      }
    }
  }
  set candidates {}
  dict for {net value} $polarity {
    if {!$value} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getLocation] $net
      }
    }
  }
  puts "Change: $port tree of [dict size $polarity] nets, [expr {[llength $candidates] / 2}] of its polarity"
  dict set tree_candidates $port $candidates
}

foreach entry $tree_pins {
  lassign $entry iterm port
  if {$port eq "clk"} continue
  set net [nearest [[$iterm getInst] getLocation] [dict get $tree_candidates $port]]
  $iterm connect $net
  lappend rewired $net
}

set chained 0
foreach inst $added {
  if {![is_register $inst]} continue
  set base [nearest [$inst getLocation] $base_registers]
  set scan_in [$base findITerm SI]
  set chain_net [$scan_in getNet]
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$base findITerm SE] getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  lappend rewired $chain_net [[$base findITerm SE] getNet]
  incr chained
}
puts "Change: $chained registers joined to the scan chains"

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# Every new register delays the clock at its leaf's base registers, whose
# hold and port budgets were signed off without it, so the load added to a
# leaf is bounded. A register counts its clock pin and a wire as long as
# its distance to the nearest register of the leaf. Pairs are taken in
# order of distance, so a register whose nearest leaf is full goes to the
# next nearest with room within change_leaf_reach um, and the stage stops
# when none is left.
set limit [ord::microns_to_dbu $::block(change_leaf_reach)]
set pairs {}
foreach entry $tree_pins {
  lassign $entry iterm port
  if {$port ne "clk"} continue
  set point [[$iterm getInst] getLocation]
  set reach {}
  foreach {location leaf} $base_leaves {
    set d [distance $point $location]
    if {![dict exists $reach $leaf] || $d < [dict get $reach $leaf]} {
      dict set reach $leaf $d
    }
  }
  dict for {leaf d} $reach {
    if {$d <= $limit} {
      lappend pairs [list $d $iterm $leaf]
    }
  }
}

set leaf_load {}
set leaf_registers {}
set hung {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d iterm leaf
  if {[dict exists $hung $iterm]} continue
  set load [expr {$::block(change_leaf_pin) + $::block(change_leaf_wire) * [ord::dbu_to_microns $d]}]
  if {[dict exists $leaf_load $leaf]} {
    set load [expr {$load + [dict get $leaf_load $leaf]}]
  }
  if {$load > $::block(change_leaf_load)} continue
  $iterm connect $leaf
  dict set leaf_load $leaf $load
  dict lappend leaf_registers $leaf $iterm
  dict set hung $iterm $d
}
foreach entry $tree_pins {
  lassign $entry iterm port
  if {$port eq "clk" && ![dict exists $hung $iterm]} {
    error "register [plain_name [[$iterm getInst] getName]]: no clock leaf within $::block(change_leaf_reach) um\
      has room for its load (at most $::block(change_leaf_load) fF added to a leaf)"
  }
}
puts [format "Change: %d registers on %d clock leaves, at most %d and %.2f fF on a leaf, farthest %.1f um from its leaf" \
  [dict size $hung] [dict size $leaf_load] [tcl::mathfunc::max 0 {*}[lmap list [dict values $leaf_registers] { llength $list }]] \
  [tcl::mathfunc::max 0 {*}[dict values $leaf_load]] [ord::dbu_to_microns [tcl::mathfunc::max 0 {*}[dict values $hung]]]]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Every net on a new or resized cell or on a rewired pin loses its wires and
# is routed again, first globally and then in detail.
set routed {}
proc route_again {cells nets} {
  global routed report_dir
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net $nets {
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set routed $name 1
  }
  puts "Change: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
  global_connect
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}

proc extracted_timing {} {
  global report_dir
  extract_parasitics -ext_model_file $::tech(rcx_rules)
  write_spef $report_dir/$::block(name).spef
  read_spef $report_dir/$::block(name).spef
}

route_again $added $rewired
extracted_timing
foreach corner {ss ff} {
  puts [format "Change: routed, at %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Runs only where a check misses, and only on the change: every base cell
# is kept as it is, so the repair can size the new cells and buffer nets.
# A new load at the end of a long wire can also exceed the slew limit.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner {ss ff} {
  if {[sta::worst_slack -max -corner $corner] < $::tech(setup_margin,final) ||
      [sta::worst_slack -min -corner $corner] < $::tech(hold_margin,final)} {
    incr misses
  }
}
if {$misses} {
  set masters {}
  foreach inst [$design getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    if {[lsearch -exact $added $inst] < 0} { $inst setDoNotTouch 1 }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::tech(setup_margin,final)
  repair_timing -hold -hold_margin $::tech(hold_margin,final) -setup_margin $::tech(setup_margin,final)
  foreach inst [$design getInsts] {
    if {[dict exists $masters $inst]} { $inst setDoNotTouch 0 }
  }

  set buffers {}
  set resized {}
  foreach inst [$design getInsts] {
    if {![dict exists $masters $inst]} {
      lappend buffers $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  puts "Change: timing repair added [llength $buffers] cells and resized [llength $resized]"
  legalize $buffers
  set added [concat $added $buffers]
  check_base $before $added
  route_again [concat $buffers $resized] {}
  extracted_timing
}

check_antennas
check_placement
save_stage change
write_verilog $report_dir/$::block(name).v
set nets_file [open $report_dir/routed_nets.txt w]
puts $nets_file [join [lsort [dict keys $routed]] "\n"]
close $nets_file

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_stage_timing change
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths.rpt
report_net_capacitance $report_dir/extracted_capacitance.tsv
report_endpoint_slack $report_dir/extracted_setup_slack.tsv
report_worst_paths $report_dir/extracted_setup_paths.tsv 1000

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------
# The global routes give the estimate of the nets that the change routed
# again, which the slack correlation reads over the route stage's estimate.
# As at the route stage, the clock nets are timed on their extraction.
set clock_nets {}
foreach net [$design getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
write_spef -nets [get_nets $clock_nets] $report_dir/clock.spef
set nets_file [open $report_dir/routed_clock_nets.txt w]
puts $nets_file [join [lsort [lmap name $clock_nets { expr {[dict exists $routed $name] ? $name : [continue]} }]] "\n"]
close $nets_file
estimate_parasitics -global_routing -spef_file $report_dir/grt.spef
