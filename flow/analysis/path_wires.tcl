# ==============================================================================
# path_wires.tcl : wire share of the worst extracted setup paths
# ==============================================================================
# Opens the routed database with its extraction, as the ECO stage times it,
# and writes the worst setup path of each of the PATH_COUNT worst ends with
# its pins and transitions, in the format that retime_paths.tcl reads. A
# second file gives for each path the delay from the launch register's output
# to the end, the share of it spent in wires (the arrival steps into load
# pins), and the nets on it, for scripts/path_groups.py.

source flow/$::env(BLOCK)/setup.tcl
set count    $::env(PATH_COUNT)
set out_dir  $::env(PATHS_DIR)
file mkdir $out_dir
open_stage route
set ::clock_tree_built 1
read_sdc $::block(sdc)
read_spef $::block(build)/eco/func.spef

set ends [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
  error "[llength $ends] ends found instead of $count"
}

set paths [open $out_dir/extracted_paths.tsv w]
puts $paths "slack_ps\tendpoint\tpoints"
set wires [open $out_dir/path_wires.tsv w]
puts $wires "rank\tslack_ps\tstartpoint\tendpoint\tpath_ps\twire_ps\tnets"
set rank 0
foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
  incr rank
  set points {}
  set nets {}
  set wire 0.0
  set first ""
  set previous ""
  foreach point [get_property $path_end points] {
    if {![regexp {([\^v])max} [$point tag] -> edge]} {
      error "no transition in the path tag [$point tag]"
    }
    set pin [$point pin]
    set name [get_full_name $pin]
    lappend points $name $edge
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    }
    # A step into an instance's input or a top-level output is a wire.
    set is_port [expr {[string first / $name] < 0}]
    set direction [get_property $pin direction]
    if {$previous ne "" && (($is_port && $direction eq "output") || (!$is_port && $direction eq "input"))} {
      set wire [expr {$wire + $arrival - $previous}]
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    set previous $arrival
  }
  puts $paths [format "%.1f\t%s\t%s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] [join $points " "]]
  puts $wires [format "%d\t%.1f\t%s\t%s\t%.1f\t%.1f\t%s" $rank [get_property $path_end slack] \
    [lindex $points 0] [get_full_name [get_property $path_end endpoint]] \
    [expr {$previous - $first}] $wire [join $nets " "]]
}
close $paths
close $wires
puts "Wrote $rank extracted paths with their wire delay"
