# ==============================================================================
# sram_clocks.tcl : SRAM clock lead over their registers
# ==============================================================================

# ------------------------------------------------------------------------------
# Planned lead
# ------------------------------------------------------------------------------
# An SRAM is clocked ahead of the registers that it exchanges data with, by
# the mean of their clock arrivals at SS. The lead covers the 50 ps hold of
# its inputs, and it must stay well under the 218 ps clock-to-output of its
# read data, whose hold at the registers it spends. A lead near 270 ps (an
# SRAM on the root net) missed that hold by 60 ps, and about 200 ps broke the
# setup of the address, while 100 ps served in run 017.
set ::block(sram_lead)     100
set ::block(sram_lead_min) 60
set ::block(sram_lead_max) 140

# ------------------------------------------------------------------------------
# Pins and partners
# ------------------------------------------------------------------------------
proc sram_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::block(macros)} { lappend insts $inst }
  }
  return $insts
}

# Clock, input and output pins of a macro, as timing pins. A register
# file's read and write clocks share one tap, and its read clock stands for
# both.
proc sram_pins {inst} {
  set pins [dict create clock {} inputs {} outputs {}]
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk rclk}} {
      dict set pins clock $pin
    } elseif {$name eq "wclk"} {
      continue
    } elseif {[string match *_out* $name]} {
      dict lappend pins outputs $pin
    } elseif {[string match *_in* $name]} {
      dict lappend pins inputs $pin
    }
  }
  return $pins
}

# Clock pins of the registers that launch the macro's inputs or capture its
# read data.
proc sram_partners {inst} {
  set pins [sram_pins $inst]
  set partners {}
  foreach start [get_fanin -to [dict get $pins inputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} { lappend partners $start }
  }
  foreach end [get_fanout -from [dict get $pins outputs] -endpoints_only -flat] {
    set clock [get_pins -quiet -of_objects [get_property $end instance] -filter "is_register_clock==1"]
    if {[llength $clock]} { lappend partners [lindex $clock 0] }
  }
  return $partners
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Clock arrival at SS of each macro against its partners, one line each.
# Returns the number of macros outside the planned window.
proc report_sram_clocks {file} {
  set out [open $file w]
  puts $out "macro\tclock_net\tarrival_ps\tpartners\tpartner_mean_ps\tlead_ps\tlead_min_ps\tlead_max_ps"
  set outside 0
  foreach inst [sram_insts] {
    set pins [sram_pins $inst]
    set clock [dict get $pins clock]
    set partners [sram_partners $inst]
    if {![llength $partners]} {
      error "[$inst getName] exchanges data with no register"
    }
    set arrival [get_property $clock arrival_max_rise]
    if {$arrival eq ""} {
      error "[$inst getName] has no clock arrival"
    }
    set mean [mean_arrival $partners]
    set lead [expr {$mean - $arrival}]
    if {$lead < $::block(sram_lead_min) || $lead > $::block(sram_lead_max)} { incr outside }
    set net [get_full_name [get_nets -of_objects $clock]]
    puts $out [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%d\t%d" [string map {\\ {}} [$inst getName]] $net \
      $arrival [llength $partners] $mean $lead $::block(sram_lead_min) $::block(sram_lead_max)]
  }
  close $out
  puts "SRAM clocks: $outside macros outside a lead of $::block(sram_lead_min) to $::block(sram_lead_max) ps, see $file"
  return $outside
}
