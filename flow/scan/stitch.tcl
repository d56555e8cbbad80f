# ==============================================================================
# stitch.tcl : stitch the scan chains by location
# ==============================================================================
# Chains 0 to 14 take the clk_core flops in equal parts, chain 15 the clk_cfg
# flops. The stages of a synchronizer stay together and in order, so that no
# chain ends on a first stage and each stage feeds only the next one.

set design [ord::get_db_block]
set core_chains 15
set band_height 8.0

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
}

set units {}
set flop_count 0
set groups {}
foreach inst [$design getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_core clk_cfg}} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]} $name -> prefix stage]} {
    dict set groups $port $prefix $stage $inst
  } else {
    lassign [$inst getLocation] x y
    lappend units [list $port $x $y [list $inst]]
  }
  incr flop_count
}

# Synchronizer stages as one unit, placed where the first stage stands
dict for {port prefixes} $groups {
  dict for {prefix stages} $prefixes {
    set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
    lassign [[lindex $members 0] getLocation] x y
    lappend units [list $port $x $y $members]
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Bands from south to north, run west to east and back in turn.
set band_dbu [ord::microns_to_dbu $band_height]
proc serpentine_key {unit band_dbu} {
  lassign $unit port x y
  set band [expr {$y / $band_dbu}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}
set keyed [lmap unit $units { list {*}[serpentine_key $unit $band_dbu] $unit }]
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

set core_units [lsearch -all -inline -index 0 $ordered clk_core]
set cfg_units  [lsearch -all -inline -index 0 $ordered clk_cfg]

# ------------------------------------------------------------------------------
# Cut into chains
# ------------------------------------------------------------------------------
set core_flops 0
foreach unit $core_units { incr core_flops [llength [lindex $unit 3]] }

set chains {}
set chain {}
set taken 0
set index 0
foreach unit $core_units {
  lappend chain {*}[lindex $unit 3]
  incr taken [llength [lindex $unit 3]]
  if {$index < $core_chains - 1 && $taken >= ($index + 1) * $core_flops / double($core_chains)} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain
set chain {}
foreach unit $cfg_units { lappend chain {*}[lindex $unit 3] }
lappend chains $chain

if {[llength $chains] != $core_chains + 1} {
  error "made [llength $chains] chains from $core_flops core flops"
}

# ------------------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------------------
proc port_net {design name} {
  set bterm [$design findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {design iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set k 0
foreach chain $chains {
  set previous [port_net $design "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $design [$inst findITerm QN]]
  }

  # The RTL ties the scan output low; its tie cell goes with the old net.
  set bterm [$design findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers [lmap iterm [$old getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] == [llength [$old getITerms]]} {
      foreach cell $drivers { odb::dbInst_destroy $cell }
      odb::dbNet_destroy $old
    }
  }

  puts "Scan chain $k: [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  incr k
}
puts "Scan stitch: $flop_count flops in [llength $chains] chains"
