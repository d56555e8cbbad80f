# ==============================================================================
# port_drivers.tcl : strong drivers on the event lanes' long input wires
# ==============================================================================
# The lanes' input registers stand far from their pins, and the buffers
# between a pin and the gates in front of its registers are sized for slack,
# which these paths have in plenty. A BUFx2 then drives up to 27 fF of wire,
# and the gates see 106 to 175 ps of slew. At that slew the router's timer,
# which writes the timing models, gives the bank check's OA331x1 up to 17 ps
# more delay than the sign-off timer; at the slew of a short wire the two
# agree within 10 ps on it.
#
# Each buffer or inverter of a lane input's chain whose output net spans more
# than port_drive_span um becomes the strong size of its kind and threshold.
# Where such a net reaches a gate of logic (not a buffer or inverter) more
# than port_repeat_reach um from its driver, a strong buffer at the centre of
# the net's loads drives them. Drivers and repeaters are then kept from later
# resizing. Sourced by the route stage inside its incremental global route,
# ahead of its repairs and legalization, so that the clock tree and the
# placement before it stay as they are.

set ::port_drive_ports {arr_* plc_* fls_*}
set ::port_drive_span  30.0
set ::port_drive_size  {BUF BUFx6f INV INVx5}
set ::port_drive_depth 4
set ::port_repeat_reach 40.0
set ::port_repeater    BUFx6f_ASAP7_75t_L

proc port_drive_is_lane_input {bterm} {
  if {[$bterm getIoType] ne "INPUT"} { return 0 }
  foreach pattern $::port_drive_ports {
    if {[string match $pattern [$bterm getName]]} { return 1 }
  }
  return 0
}

# Buffers and inverters of the chain from a net on, to the first cell of logic
proc port_drive_chain {net depth} {
  set chain {}
  if {$depth == 0} { return $chain }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master]} continue
    lappend chain $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend chain {*}[port_drive_chain [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $chain
}

proc port_drive_span_um {inst} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set box [[$out getNet] getTermBBox]
    return [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([ord::microns_to_dbu 1.0])}]
  }
  return 0.0
}

proc port_drive_strengthen {} {
  set db      [ord::get_db]
  set swapped 0
  set kept    0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![port_drive_is_lane_input $bterm] || [$bterm getNet] eq "NULL"} continue
    foreach inst [port_drive_chain [$bterm getNet] $::port_drive_depth] {
      if {[port_drive_span_um $inst] <= $::port_drive_span} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x[0-9a-z]+(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
        error "port driver [$inst getName] has an unexpected cell $master"
      }
      set strong [$db findMaster "[dict get $::port_drive_size $kind]$suffix"]
      if {$strong eq "NULL"} {
        error "no strong $kind for [$inst getName] ($master)"
      }
      if {[$strong getName] ne $master} {
        $inst swapMaster $strong
        incr swapped
      } else {
        incr kept
      }
      lappend ::port_drive_long $inst
    }
  }
  puts "Port drivers: $swapped resized to the strong size, $kept already strong"
  if {$swapped + $kept == 0} {
    error "no driver of a lane input spans more than $::port_drive_span um"
  }
}

# A strong buffer at the centre of the loads of each long driver's net whose
# loads lie far from it
proc port_drive_repeat {} {
  set dbu      [ord::microns_to_dbu 1.0]
  set repeated 0
  foreach inst $::port_drive_long {
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set out $iterm }
    }
    if {$out eq ""} continue
    set net [$out getNet]
    lassign [$out getAvgXY] found dx dy
    set sx 0; set sy 0; set loads 0; set far_logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      incr sx $x; incr sy $y; incr loads
      if {![regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]] &&
          (abs($x - $dx) + abs($y - $dy)) / double($dbu) > $::port_repeat_reach} {
        set far_logic 1
      }
    }
    if {!$far_logic} continue
    set cx [expr {$sx / $loads}]
    set cy [expr {$sy / $loads}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_repeater \
      -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
      -buffer_name port_repeater -net_name port_repeater_net]
    set_dont_touch $buffer
    incr repeated
  }
  foreach inst $::port_drive_long {
    $inst setDoNotTouch 1
  }
  puts "Port drivers: $repeated repeaters at the centre of far loads"
}

set ::port_drive_long {}
port_drive_strengthen
port_drive_repeat
