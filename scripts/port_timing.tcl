# ==============================================================================
# port_timing.tcl : flat timing at the ports of the final netlist
# ==============================================================================
# With PORT_MODEL set, the block is timed through its Liberty model instead,
# as one cell in the wrapper netlist of PORT_WRAPPER.

source flow/$::env(BLOCK)/setup.tcl
set corner $::env(PORT_CORNER)
set final_dir [expr {[info exists ::env(RELEASED)] ? $::env(RELEASED) : "$::block(build)/final"}]

if {[info exists ::env(PORT_MODEL)]} {
  read_liberty $::env(PORT_MODEL)
  foreach macro $::block(macros) {
    read_liberty $::tech(lib_dir)/$macro.lib
  }
  read_verilog $::env(PORT_WRAPPER)
  link_design $::block(name)_model
} else {
  set libs [expr {$corner eq "tt" ? [string map {_SS_ _TT_} $::tech(libs,ss)] : $::tech(libs,$corner)}]
  foreach lib $libs {
    read_liberty $lib
  }
  foreach macro $::block(macros) {
    read_liberty $::tech(lib_dir)/$macro.lib
  }
  read_verilog $final_dir/$::block(name).v
  link_design $::block(name)
  read_spef $final_dir/$::block(name).spef
}
read_sdc $::env(PORT_SDC)

set out [open $::env(PORT_OUT) w]
puts $out "kind\tname\tclock\tlate\tearly\tcount"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Each search frees the paths of the one before, so the figures of the worst
# path are taken at once: slack, its clock at the far end and the arrival at
# the path's end.
proc worst_path {clock_end args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set worst [list $slack [get_name [get_property $path $clock_end]] $arrival]
    }
  }
  return $worst
}

foreach port [all_inputs -no_clocks] {
  set setup [worst_path endpoint_clock -from $port -path_delay max]
  set hold  [worst_path endpoint_clock -from $port -path_delay min]
  if {![llength $setup] && ![llength $hold]} continue
  set clock [lindex [expr {[llength $setup] ? $setup : $hold}] 1]
  set late  [expr {[llength $setup] ? [format %.3f [lindex $setup 0]] : ""}]
  set early [expr {[llength $hold] ? [format %.3f [lindex $hold 0]] : ""}]
  puts $out "input\t[get_full_name $port]\t$clock\t$late\t$early\t1"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
foreach port [all_outputs] {
  set late  [worst_path startpoint_clock -to $port -path_delay max]
  set early [worst_path startpoint_clock -to $port -path_delay min]
  if {![llength $late] || ![llength $early]} continue
  puts $out [format "output\t%s\t%s\t%.3f\t%.3f\t1" [get_full_name $port] [lindex $late 1] [lindex $late 2] [lindex $early 2]]
}

# ------------------------------------------------------------------------------
# Clock arrival at the sinks
# ------------------------------------------------------------------------------
# Rising edges only, since every register and macro clocks on the rise.
set arrival [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::block(macros) ? "macro" : "register"}]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  foreach clock [get_property $pin clocks] {
    set key [list [get_name $clock] $kind]
    if {[dict exists $arrival $key]} {
      lassign [dict get $arrival $key] most least count
      dict set arrival $key [list [expr {max($most, $late)}] [expr {min($least, $early)}] [incr count]]
    } else {
      dict set arrival $key [list $late $early 1]
    }
  }
}
dict for {key values} $arrival {
  lassign $key clock kind
  lassign $values most least count
  puts $out [format "sink\t%s\t%s\t%.3f\t%.3f\t%d" $kind $clock $most $least $count]
}
close $out
