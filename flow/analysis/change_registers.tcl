# ==============================================================================
# change_registers.tcl : clock and slack of the change's registers
# ==============================================================================
# Times the change stage's database on its extraction at SS and FF, and
# writes for each register of the change its clock leaf, its clock arrival
# against the other registers on that leaf, and the worst setup and hold
# slack into and out of it, to change/registers.tsv.

source flow/$::env(BLOCK)/setup.tcl
set stage [expr {[info exists ::env(LEAVES_STAGE)] ? $::env(LEAVES_STAGE) : "change"}]
open_stage $stage
set ::clock_tree_built 1
read_sdc $::block(sdc)
read_spef $::block(build)/$stage/$::block(name).spef
source $::block(build)/change/change_cells.tcl
set new_names {}
foreach cell $change_cells {
  dict set new_names [string map {[ \\[ ] \\]} [lindex $cell 0]] 1
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  expr {$value eq "" ? "nan" : $value}
}

if {$stage eq "change"} {
  set out [open $::block(build)/change/registers.tsv w]
  puts $out "register\tleaf\tarrival_ps\tleaf_min_ps\tleaf_max_ps\tsetup_in_ps\thold_in_ps\tsetup_out_ps\thold_out_ps"
  set worst_offset 0.0
  foreach cell $change_cells {
    lassign $cell name master
    if {![string match DFF* $master]} continue
    set inst [[ord::get_db_block] findInst $name]
    set name [string map {[ \\[ ] \\]} $name]
    set leaf [[$inst findITerm CLK] getNet]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set arrival [pin_value $clock_pin arrival_max_rise]

    # Other registers on the same leaf
    set others {}
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![$iterm isInputSignal]} continue
      set pin [get_pins -of_objects [get_cells [$other getName]] -filter "name == [[$iterm getMTerm] getName]"]
      lappend others [pin_value $pin arrival_max_rise]
    }
    set low [tcl::mathfunc::min {*}$others]
    set high [tcl::mathfunc::max {*}$others]
    set offset [expr {max($arrival - $high, $low - $arrival, 0.0)}]
    set worst_offset [expr {max($worst_offset, $offset)}]

    set data [get_pins -of_objects [get_cells $name] -filter "name == D"]
    set output [get_pins -of_objects [get_cells $name] -filter "name == QN"]
    puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name [$leaf getName] $arrival $low $high \
      [pin_value $data slack_max] [pin_value $data slack_min] [pin_value $output slack_max] [pin_value $output slack_min]]
  }
  close $out
  puts [format "Change registers: clock arrival at most %.1f ps outside the range of their leaves' other registers" $worst_offset]
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
# The clock arrival at the release 1.2 registers of each leaf that took new
# registers, written to change/leaves_change.tsv. LEAVES_STAGE=final writes
# the same for release 1.2's database, to change/leaves_final.tsv.
set out [open $::block(build)/change/leaves_$stage.tsv w]
puts $out "leaf\tnew_registers\tbase_registers\tbase_min_ps\tbase_mean_ps\tbase_max_ps"
set leaves [open $::block(build)/change/routed_clock_nets.txt]
foreach name [split [string trim [read $leaves]] "\n"] {
  set net [[ord::get_db_block] findNet $name]
  set new 0
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]]} { incr new; continue }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    lappend arrivals [pin_value $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $name $new [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $leaves
close $out
