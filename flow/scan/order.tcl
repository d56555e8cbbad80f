# ==============================================================================
# order.tcl : restitch the scan chains along the clock tree
# ==============================================================================
# The chains stitched by location run across sink clusters, so neighbours on
# a chain hang on different leaves and every link pays the skew and derates
# between two subtrees as hold. Once the tree is built the chains are cut
# again from the flops in tree order, so that most links stay within one
# leaf and the rest join sibling leaves.

set design [ord::get_db_block]
set core_chains 15

# ------------------------------------------------------------------------------
# Tree order of the clock leaves
# ------------------------------------------------------------------------------
# Depth first from the clock port, through buffers, inverters and clock
# gates. Each scan flop takes the rank of the leaf net on its clock pin.
proc clock_driver_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc leaf_ranks {design port} {
  set ranks {}
  set todo [list [[$design findBTerm $port] getNet]]
  set rank 0
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    dict set ranks [$net getName] $rank
    incr rank
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_driver_input $inst] ne $iterm} continue
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [$inst getLocation] x y
          lappend next [list $x $y [$output getNet]]
        }
      }
    }
    # Western children last on the stack, so that they are taken first
    foreach child [lsort -decreasing -integer -index 0 $next] {
      lappend todo [lindex $child 2]
    }
  }
  return $ranks
}

# ------------------------------------------------------------------------------
# Units of the chains
# ------------------------------------------------------------------------------
# Synchronizer stages stay one unit, in stage order, as when first stitched.
set core_ranks [leaf_ranks $design clk_core]
set units {}
set groups {}
foreach inst [$design getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $core_ranks [$leaf getName]]} continue
  set rank [dict get $core_ranks [$leaf getName]]
  lassign [$inst getLocation] x y
  if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]} [$inst getName] -> prefix stage]} {
    dict set groups $prefix $stage [list $rank $x $y $inst]
  } else {
    lappend units [list $rank $x $y [list $inst]]
  }
}
dict for {prefix stages} $groups {
  set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
  lassign [lindex $members 0] rank x y
  lappend units [list $rank $x $y [lmap member $members { lindex $member 3 }]]
}

# Leaves in tree order, and within a leaf west to east
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $units]]

# ------------------------------------------------------------------------------
# Cut into chains
# ------------------------------------------------------------------------------
set core_flops 0
foreach unit $ordered { incr core_flops [llength [lindex $unit 3]] }

set chains {}
set chain {}
set taken 0
set index 0
foreach unit $ordered {
  lappend chain [lindex $unit 3]
  incr taken [llength [lindex $unit 3]]
  if {$index < $core_chains - 1 && $taken >= ($index + 1) * $core_flops / double($core_chains)} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

# ------------------------------------------------------------------------------
# Direction
# ------------------------------------------------------------------------------
# Each chain runs in the direction that puts its ends nearer to its ports.
# Synchronizer units keep their own stage order.
proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

set oriented {}
set k 0
foreach chain $chains {
  set first [lindex $chain 0 0]
  set last  [lindex $chain end end]
  set in    [$design findBTerm "scan_in\[$k\]"]
  set out   [$design findBTerm "scan_out\[$k\]"]
  set along   [expr {[distance $first $in] + [distance $last $out]}]
  set against [expr {[distance $last $in] + [distance $first $out]}]
  if {$against < $along} { set chain [lreverse $chain] }
  lappend oriented [concat {*}$chain]
  incr k
}
set chains $oriented

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# Port buffers stand between the ports and the chains. The head of chain k is
# the net that the scan_in buffer drives, and its tail is the input of the
# scan_out buffer.
proc port_side_net {design port direction} {
  set net [[$design findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return [list [[$inst findITerm Y] getNet] ""]
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return [list "" [$inst findITerm A]]
    }
  }
  return [list $net ""]
}

proc output_net {design iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------------------
# The old links are cut first. A placement buffer that only served a link
# is removed with it.
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} { dict set old_nets [$net getName] $net }
    $si disconnect
  }
}

set k 0
foreach chain $chains {
  lassign [port_side_net $design "scan_in\[$k\]" in] previous
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $design [$inst findITerm QN]]
  }

  lassign [port_side_net $design "scan_out\[$k\]" out] direct tail
  if {$tail ne ""} {
    set old [$tail getNet]
    if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
    $tail disconnect
    $tail connect $previous
  } else {
    set bterm [$design findBTerm "scan_out\[$k\]"]
    $bterm disconnect
    $bterm connect $previous
  }
  incr k
}

set removed 0
set todo [dict values $old_nets]
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend todo $input }
}

set lengths [lmap chain $chains { llength $chain }]
puts "Scan order: [llength $chains] clk_core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops in tree order, $removed link buffers removed"
