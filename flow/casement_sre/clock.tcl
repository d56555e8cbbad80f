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
# Each SRAM gets a clock buffer of its own, fed from the input of the parent
# of the leaf buffer nearest to its clock pin, two stages above the
# registers around it. The SRAM is so clocked about one stage early, which
# gives hold margin on its inputs (50 ps at every corner) and takes as much
# from the setup of its address and write data. The buffer keeps the SRAM's
# 25 fF clock pin off the tree, whose stages were sized without it.
proc leaf_buffers {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend todo $output
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend found $inst
          break
        }
      }
    }
  }
  return $found
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set sram_lead_stages 2
set macro_pins {}
set leaves {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
  if {![dict exists $leaves [$root getName]]} {
    dict set leaves [$root getName] [leaf_buffers $root]
  }
}

set index 0
dict for {key iterms} $macro_pins {
  lassign $key inst root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach buffer [dict get $leaves [$root getName]] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [expr {$best eq "" ? $root : [[$best findITerm A] getNet]}]
  for {set stage 1} {$stage < $sram_lead_stages} {incr stage} {
    set driver [tree_driver $feed]
    if {$driver eq ""} break
    set feed [[$driver findITerm A] getNet]
  }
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
