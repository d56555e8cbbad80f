# ==============================================================================
# input_registers.tcl : the event lanes' input registers beside their pins
# ==============================================================================
# The floorplan specification puts the input registers and skid buffers in the
# west band. Left to the placer, they follow their loads to the middle of the
# die, 130 to 180 um from the pins, so that each port buffer drives a long
# wire at high slew. Each register of the three lanes' input stage (head and
# skid entries, valid and ready) and each counter pulse that is decoded from
# the port's word is therefore moved into the band after global placement, on
# the row of the mean of the pins that reach it, together with the logic in
# front of it that serves the input stage alone. Every other cell keeps its
# global placement, and legalization then finds sites for the moved cells.
#
# Sourced by the placement stage after global placement.

set ::input_lanes     {u_router.u_arr_lane u_router.u_plc_lane u_router.u_fls_lane}
set ::input_stages    {u_skid. accepted_pulse forwarded_pulse bad_id_pulse ignored_pulse}
set ::input_ports     {arr_* plc_* fls_*}
# Cell edge of the band's first column, from the core's west edge
set ::input_band_edge 0.54
# Logic levels searched back from a register's data input for its pins
set ::input_levels    4

proc input_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

# Registers of the lanes' input stage, by instance name
proc input_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![input_is_register $inst]} continue
    set name [$inst getName]
    foreach lane $::input_lanes {
      foreach stage $::input_stages {
        if {[string first "$lane.$stage" $name] == 0} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

proc input_is_port {bterm} {
  foreach pattern $::input_ports {
    if {[string match $pattern [$bterm getName]]} { return 1 }
  }
  return 0
}

# Pins of the input ports that reach an instance's inputs through at most
# `levels` cells of logic
proc input_pins_behind {inst levels} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[input_is_port $bterm]} { lappend pins $bterm }
    }
    if {$levels == 0} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[input_is_register $cell]} continue
      lappend pins {*}[input_pins_behind $cell [expr {$levels - 1}]]
    }
  }
  return [lsort -unique $pins]
}

# Logic cells in front of the moved registers whose every load is a moved
# register or another such cell, found level by level
proc input_logic {registers} {
  set moved [dict create]
  foreach inst $registers { dict set moved [$inst getName] 1 }
  set logic {}
  set frontier $registers
  for {set level 0} {$level < $::input_levels} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          if {[dict exists $moved [$cell getName]] || [input_is_register $cell]} continue
          if {[[$cell getMaster] isBlock]} continue
          set serves 1
          foreach out [$cell getITerms] {
            if {![$out isOutputSignal]} continue
            set out_net [$out getNet]
            if {$out_net eq "NULL"} continue
            if {[llength [$out_net getBTerms]] > 0} { set serves 0 }
            foreach sink [$out_net getITerms] {
              if {[$sink isOutputSignal]} continue
              if {![dict exists $moved [[$sink getInst] getName]]} { set serves 0 }
            }
          }
          if {$serves} {
            dict set moved [$cell getName] 1
            lappend logic $cell
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return $logic
}

proc input_registers_move {} {
  set design [ord::get_db_block]
  set core   [$design getCoreArea]
  set row0   [lindex [$design getRows] 0]
  set site_w [[$row0 getSite] getWidth]
  set row_h  [[$row0 getSite] getHeight]
  set rows   [dict create]
  foreach row [$design getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set x0   [expr {[$core xMin] + [ord::microns_to_dbu $::input_band_edge]}]
  set used [dict create]
  set registers {}
  set unpinned 0
  foreach inst [input_registers] {
    set pins [input_pins_behind $inst $::input_levels]
    if {[llength $pins] == 0} {
      incr unpinned
      continue
    }
    set sum 0
    foreach bterm $pins {
      set box [$bterm getBBox]
      incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set y [expr {$sum / [llength $pins]}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_h) * $row_h}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_h))}]
    lappend registers [list $inst $y]
  }
  if {[llength $registers] == 0} {
    error "no input register of the lanes was found"
  }
  # Registers first, each logic cell then on the row of the first register
  # that it serves
  set row_of [dict create]
  foreach entry $registers {
    lassign $entry inst y
    dict set row_of [$inst getName] $y
  }
  set placed {}
  foreach entry $registers { lappend placed $entry }
  set logic [input_logic [lmap entry $registers {lindex $entry 0}]]
  foreach cell $logic {
    set y ""
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach sink [[$out getNet] getITerms] {
        set name [[$sink getInst] getName]
        if {$y eq "" && [dict exists $row_of $name]} { set y [dict get $row_of $name] }
      }
    }
    if {$y eq ""} continue
    dict set row_of [$cell getName] $y
    lappend placed [list $cell $y]
  }
  foreach entry $placed {
    lassign $entry inst y
    set x [expr {[dict exists $used $y] ? [dict get $used $y] : $x0}]
    dict set used $y [expr {$x + [[$inst getMaster] getWidth]}]
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
  }
  puts [format "Input registers: %d registers and %d cells of their input logic moved to the west band, %d registers with no input pin in reach" \
          [llength $registers] [expr {[llength $placed] - [llength $registers]}] $unpinned]
}
