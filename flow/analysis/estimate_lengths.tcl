# ==============================================================================
# estimate_lengths.tcl : wire length on each layer in the global-route estimate
# ==============================================================================
# The estimate's wire capacitance is linear in each layer's capacitance per
# unit length, so with 1 fF/um on one layer and none elsewhere it reads the
# net's estimated length on that layer. The last column does the same for
# the clock wire value. LENGTHS_OUT names the table. With 1 kohm on one cut
# layer and nothing elsewhere, each net's resistance in the estimate's SPEF
# counts its vias on that layer: LENGTHS_OUT.V1_ss.spef and so on.

source flow/$::env(BLOCK)/setup.tcl
open_stage grt
set ::clock_tree_built 1
read_sdc $::block(sdc)
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

set layers {M1 M2 M3 M4 M5 M6 M7}
set columns [concat $layers clock kit]
set corner [sta::find_corner ss]
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net ne "NULL"} { lappend nets [list [$net getName] [$net getSigType] $sta_net] }
}

set cuts {V1 V2 V3 V4 V5 V6}

proc unit_rc {active} {
  foreach layer $::layers {
    set_layer_rc -layer $layer -resistance 1e-9 -capacitance [expr {$layer eq $active ? 1.0 : 1e-9}]
  }
  foreach cut $::cuts {
    set_layer_rc -via $cut -resistance [expr {$cut eq $active ? 1.0 : 1e-9}]
  }
  set_wire_rc -signal -resistance 1e-6 -capacitance 1e-9
  set_wire_rc -clock -resistance 1e-6 -capacitance [expr {$active eq "clock" ? 1.0 : 1e-9}]
}

set values {}
foreach column $columns {
  if {$column eq "kit"} { set_kit_rc } else { unit_rc $column }
  estimate_parasitics -global_routing
  foreach entry $nets {
    lassign $entry name type sta_net
    dict lappend values $name [format %.3f [expr {[$sta_net wire_capacitance $corner max] * 1e15}]]
  }
}

foreach cut $cuts {
  unit_rc $cut
  estimate_parasitics -global_routing -spef_file $::env(LENGTHS_OUT).$cut.spef
}

set out [open $::env(LENGTHS_OUT) w]
puts $out [join [concat net type $columns] "\t"]
foreach entry $nets {
  lassign $entry name type
  puts $out [join [concat $name $type [dict get $values $name]] "\t"]
}
close $out
