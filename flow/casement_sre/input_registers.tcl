# ==============================================================================
# input_registers.tcl : the event lanes' input registers beside their pins
# ==============================================================================
# The floorplan specification puts the input registers and skid buffers in the
# west band. Left to the placer, they follow their loads to the middle of the
# die, 130 to 180 um from the pins, so that each port buffer drives a long
# wire at high slew. Each register of the three lanes' input stage (head and
# skid entries, valid and ready) and each counter pulse that is decoded from
# the port's word is therefore set in the band, on the row of the mean of the
# pins that reach it, and held there through global placement. The placer
# then draws their input logic to them. They are released before
# legalization, which moves them by a few sites at most.
#
# Sourced by the placement stage before global placement, with
# input_registers_hold, and after it, with input_registers_release.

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

proc input_registers_hold {} {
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
  set held {}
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
    set x [expr {[dict exists $used $y] ? [dict get $used $y] : $x0}]
    dict set used $y [expr {$x + [[$inst getMaster] getWidth] + $site_w}]
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  set ::input_held $held
  puts [format "Input registers: %d held in the west band, %d with no input pin in reach" \
          [llength $held] $unpinned]
  if {[llength $held] == 0} {
    error "no input register of the lanes was found"
  }
}

proc input_registers_release {} {
  foreach inst $::input_held {
    $inst setPlacementStatus PLACED
  }
}
