# ==============================================================================
# clock.tcl : clock trees of casement_sre
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree
# is built and hung on the register tree afterwards.
set design [ord::get_db_block]
set macro_clocks {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $::block(macros)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# clk_core enters at the middle of the south edge and fans out to the rows
# of tiles. The skew bound keeps the builder from trading skew for slack,
# which the port budgets would pay for.
clock_tree_synthesis \
  -buf_list $::tech(clock_buffers) \
  -root_buf $::tech(clock_root) \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own 3 um outside its pin edge, which
# keeps its 25 fF clock pin off the tree's sized stages. The buffer's feed is
# the tree net within reach whose arrival gives the SRAM the planned lead
# over its partner registers. Taps chosen by depth alone put one SRAM on the
# root net, 270 ps ahead, and the hold repair behind it cost 2,452 buffers.
source flow/$::block(name)/sram_clocks.tcl

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend todo $output
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Arrival at SS and distance of the net's load nearest to a point, which
# counts the net's own wire up to there.
proc nearest_load {net x y} {
  set best ""
  set best_distance 1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} { return "" }
  return [list [pin_arrival $best] [ord::dbu_to_microns $best_distance]]
}

# Tree net whose arrival plus the SRAM buffer's delay comes nearest the
# target, with 0.25 ps for each um of new clock wire, within 100 um. A net
# feeds two SRAM buffers at most: nine on the net above the clock gates of a
# column slowed it by up to 150 ps.
set sram_tap_reach 100.0
set sram_tap_tolerance [expr {min($::block(sram_lead) - $::block(sram_lead_min), $::block(sram_lead_max) - $::block(sram_lead)) - 10.0}]
set sram_tap_wire_delay 0.3
set sram_tap_wire_cost 0.25
proc best_tap {candidates target delay x y} {
  set best ""
  set best_cost 1e30
  foreach net $candidates {
    if {[dict exists $::sram_tapped [$net getName]] && [dict get $::sram_tapped [$net getName]] >= 2} continue
    set load [nearest_load $net $x $y]
    if {$load eq ""} continue
    lassign $load arrival distance
    if {$distance > $::sram_tap_reach} continue
    set estimate [expr {$arrival + $delay + $::sram_tap_wire_delay * $distance}]
    set cost [expr {abs($estimate - $target) + $::sram_tap_wire_cost * $distance}]
    if {abs($estimate - $target) > $::sram_tap_tolerance} {
      set cost [expr {$cost + 1000.0}]
    }
    if {$cost < $best_cost} {
      set best [list $net $estimate]
      set best_cost $cost
    }
  }
  return $best
}

set macro_pins {}
set candidates {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
  if {![dict exists $candidates [$root getName]]} {
    dict set candidates [$root getName] [tree_nets $root]
  }
}

# First taps, with the buffer's delay at SS into an SRAM clock pin. A BUFx4
# took 87 ps there, which left the SRAMs of the top row no tap early enough,
# so the BUFx12 serves, and a BUFx4 only where the BUFx12 leaves an SRAM
# outside the window (35 ps slower, as measured).
set sram_buffer [lindex $::tech(clock_buffers) end]
set sram_buffer_delay 50.0
set sram_slow_buffer [lindex $::tech(clock_buffers) 0]
set sram_slow_buffer_extra 35.0
set sram_tapped {}
set taps {}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key inst root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set box [$inst getBBox]
  set outside [ord::microns_to_dbu 3.0]
  set bx [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $outside : [$box xMax] + $outside}]
  set target [expr {[mean_arrival [sram_partners $inst]] - $::block(sram_lead)}]
  set tap [best_tap [dict get $candidates [$root getName]] $target $sram_buffer_delay $bx $y]
  if {$tap eq ""} {
    error "no clock tree net within $sram_tap_reach um of [$inst getName]"
  }
  set feed [lindex $tap 0]
  dict incr sram_tapped [$feed getName]
  set wanted {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend wanted [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$feed getName]]] {
    if {[string map {\\ {}} [get_full_name $pin]] in $wanted} { lappend pins $pin }
  }
  insert_buffer -buffer_cell $sram_buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  set buffer ""
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  dict set taps $index [list $inst $root $bx $y $target $buffer]
  incr index
}

# Up to six more passes move each tap that missed its target by more than
# 15 ps, now with the buffer's own measured delay.
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {index tap} $taps {
    lassign $tap inst root bx y target buffer
    set arrival [get_property [dict get [sram_pins $inst] clock] arrival_max_rise]
    set target [expr {[mean_arrival [sram_partners $inst]] - $::block(sram_lead)}]
    if {abs($arrival - $target) <= 15.0} continue
    set input [$buffer findITerm A]
    set old [$input getNet]
    set delay [expr {$arrival - [pin_arrival $input]}]
    dict incr sram_tapped [$old getName] -1
    set tap [best_tap [dict get $candidates [$root getName]] $target $delay $bx $y]
    if {$tap eq ""} {
      error "no clock tree net within $sram_tap_reach um of [$inst getName]"
    }
    set swapped 0
    if {abs([lindex $tap 1] - $target) > $sram_tap_tolerance && [[$buffer getMaster] getName] eq $sram_buffer} {
      set slow_tap [best_tap [dict get $candidates [$root getName]] $target [expr {$delay + $sram_slow_buffer_extra}] $bx $y]
      if {abs([lindex $slow_tap 1] - $target) < abs([lindex $tap 1] - $target)} {
        set tap $slow_tap
        $buffer swapMaster [[ord::get_db] findMaster $sram_slow_buffer]
        puts "SRAM clock buffer of [$inst getName] is now a $sram_slow_buffer"
        set swapped 1
      }
    }
    set feed [lindex $tap 0]
    dict incr sram_tapped [$feed getName]
    if {[$feed getName] eq [$old getName]} {
      incr moved $swapped
      continue
    }
    puts [format "SRAM clock tap of %s: %.1f ps against %.1f, moved from %s to %s for %.1f" [$inst getName] $arrival \
      $target [$old getName] [$feed getName] [lindex $tap 1]]
    $input disconnect
    $input connect $feed
    incr moved
  }
  if {!$moved} break
}

estimate_parasitics -placement
file mkdir $::block(build)/cts
if {[report_sram_clocks $::block(build)/cts/sram_clocks_tree.tsv]} {
  error "no clock tap gives every SRAM a lead of $::block(sram_lead_min) to $::block(sram_lead_max) ps"
}
