# ==============================================================================
# clock_insertion.tcl : clock insertion delay and skew of the final layout
# ==============================================================================
# The clock edge is ideal at the block's pin and no derate is applied, so
# the figures are those of the tree alone.

source flow/$::env(BLOCK)/setup.tcl
set corner $::env(INSERTION_CORNER)
set final_dir [expr {[info exists ::env(RELEASED)] ? $::env(RELEASED) : "$::block(build)/final"}]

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
read_sdc $::env(INSERTION_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# A pin's arrival read before the first full timing update crashed sta, so
# the update is forced here.
worst_slack -max

# ------------------------------------------------------------------------------
# Arrival at each sink
# ------------------------------------------------------------------------------
# Registers and each kind of macro are kept apart. Every sink clocks on the
# rising edge. The least insertion is taken from the early arrivals and the
# greatest from the late ones, as the timing models give them.
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$master in $::block(macros) ? $master : "registers"}]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [list [get_name $clock] $kind] [list $early $late]
  }
}

set out [open $::env(INSERTION_OUT) w]
puts $out "corner\tclock\tsinks\tcount\tleast_ps\tgreatest_ps\tskew_ps\tmean_ps"
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock kind
  set arrivals [dict get $sinks $key]
  set least    [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
  set greatest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
  set mean     [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]] / [llength $arrivals]}]
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" \
    $corner $clock $kind [llength $arrivals] $least $greatest [expr {$greatest - $least}] $mean]
}
close $out
