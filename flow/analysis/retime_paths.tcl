# ==============================================================================
# retime_paths.tcl : worst extracted paths timed again on the estimate
# ==============================================================================
# Opens the global-route database with the estimate that the route stage
# timed it on, and times each path of eco/extracted_setup_paths.tsv again
# through exactly its pins and transitions. Writes eco/path_slack.tsv, or
# reads RETIME_IN and writes RETIME_OUT where those are given.
#
# For the metal stage's database, RETIME_STAGE is metal and RETIME_CHANGE
# names the folder of the nets that the stage routed again. Every other net
# keeps the route stage's estimate, and those nets take the metal stage's,
# read over it, with the clock nets among them (none so far) on the
# stage's extraction. RETIME_TABLES names a folder for the estimate's net
# capacitance and end slack tables.

source flow/$::env(BLOCK)/setup.tcl
open_stage [expr {[info exists ::env(RETIME_STAGE)] ? $::env(RETIME_STAGE) : "grt"}]
set ::clock_tree_built 1
read_sdc $::block(sdc)

# The route stage wrote its estimate as SPEF, since a new estimate from the
# saved guides differs from it by up to 6 ps at an end, and timed the clock
# nets on their extraction.
read_spef -corner ss $::block(build)/route/grt_ss.spef
read_spef -corner ff $::block(build)/route/grt_ff.spef
read_spef $::block(build)/route/clock.spef
if {[info exists ::env(RETIME_CHANGE)]} {
  read_spef -corner ss $::env(RETIME_CHANGE)/touched_grt_ss.spef
  read_spef -corner ff $::env(RETIME_CHANGE)/touched_grt_ff.spef
  set clock_file [open $::env(RETIME_CHANGE)/touched_clock.spef]
  set clock_nets [regexp -all -line {^\*D_NET} [read $clock_file]]
  close $clock_file
  if {$clock_nets} {
    read_spef $::env(RETIME_CHANGE)/touched_clock.spef
  }
}
if {[info exists ::env(RETIME_TABLES)]} {
  file mkdir $::env(RETIME_TABLES)
  report_net_capacitance $::env(RETIME_TABLES)/grt_capacitance.tsv
  report_endpoint_slack $::env(RETIME_TABLES)/grt_setup_slack.tsv
}

proc pin_or_port {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

set edge_option {^ rise v fall}

# The cell of a pin, or the port itself
proc cell_of {name} {
  set slash [string last / $name]
  expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}
}

set in_file  [expr {[info exists ::env(RETIME_IN)] ? $::env(RETIME_IN) : "$::block(build)/eco/extracted_setup_paths.tsv"}]
set out_file [expr {[info exists ::env(RETIME_OUT)] ? $::env(RETIME_OUT) : "$::block(build)/eco/path_slack.tsv"}]
set paths [open $in_file]
gets $paths
set out [open $out_file w]
puts $out "rank\tendpoint\textracted_ps\testimated_ps\tstartpoint"
set rank 0
while {[gets $paths line] >= 0} {
  lassign [split $line "\t"] extracted endpoint points
  set points [split $points " "]
  incr rank

  # First point from, last point to, and every point between through
  set options {}
  set last [expr {[llength $points] - 2}]
  for {set index 0} {$index <= $last} {incr index 2} {
    set pin [pin_or_port [lindex $points $index]]
    set edge [dict get $edge_option [lindex $points $index+1]]
    if {$index == 0} {
      lappend options -${edge}_from $pin
    } elseif {$index == $last} {
      lappend options -${edge}_to $pin
    } else {
      lappend options -${edge}_through $pin
    }
  }

  set again [find_timing_paths -path_delay max -corner ss {*}$options]
  if {[llength $again] != 1} {
    error "path $rank to $endpoint: [llength $again] paths on the estimate instead of one"
  }
  # Where the two timings take different arcs inside one cell (a full
  # adder's carry to its sum through its inner carry pin, or from the
  # input), the paths still pass the same cells in the same order.
  set again_points [get_property [lindex $again 0] points]
  set count [llength $again_points]
  if {$count != [llength $points] / 2} {
    set cells_again {}
    foreach point $again_points {
      set cell [cell_of [get_full_name [get_property $point pin]]]
      if {$cell ne [lindex $cells_again end]} { lappend cells_again $cell }
    }
    set cells {}
    foreach {name edge} $points {
      set cell [cell_of $name]
      if {$cell ne [lindex $cells end]} { lappend cells $cell }
    }
    if {$cells_again ne $cells} {
      error "path $rank to $endpoint: $count points on the estimate instead of [expr {[llength $points] / 2}]"
    }
  }
  set estimated [get_property [lindex $again 0] slack]
  puts $out [format "%d\t%s\t%s\t%.1f\t%s" $rank $endpoint $extracted $estimated [lindex $points 0]]
}
close $paths
close $out
puts "Timed $rank paths again on the global-route estimate"
