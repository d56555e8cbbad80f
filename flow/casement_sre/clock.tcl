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
# clk_core enters at the middle of the south edge and fans out to the four
# tile rows. The skew bound keeps the builder from trading skew for slack,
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
# Each SRAM gets a clock buffer of its own, fed from the input of the tree
# buffer nearest to its clock pin, one stage above the registers around it.
# The SRAM is so clocked about one wire early, which gives hold margin on
# its inputs and costs the read path as much. The buffer keeps the SRAM's
# 25 fF clock pin off the tree, whose stages were sized without it.
proc tree_buffers {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend todo $output }
    }
  }
  return $found
}

set macro_pins {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}

set index 0
dict for {key iterms} $macro_pins {
  lassign $key inst root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach buffer [tree_buffers $root] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [expr {$best eq "" ? $root : [[$best findITerm A] getNet]}]
  set wanted {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend wanted [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$feed getName]]] {
    if {[string map {\\ {}} [get_full_name $pin]] in $wanted} { lappend pins $pin }
  }

  # The buffer stands 3 um outside the SRAM's pin edge.
  set box [$inst getBBox]
  set outside [ord::microns_to_dbu 3.0]
  set bx [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $outside : [$box xMax] + $outside}]
  insert_buffer -buffer_cell [lindex $::tech(clock_buffers) 0] -load_pins $pins \
    -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}

# ------------------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_propagated_clock [all_clocks]
