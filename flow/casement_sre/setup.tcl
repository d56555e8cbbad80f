# ==============================================================================
# setup.tcl : views, corners and settings of casement_sre
# ==============================================================================

source flow/tech/asap7.tcl

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------
set ::block(name)    casement_sre
# Make passes its build folder, so that a second build can stand beside the
# first.
set ::block(build)   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow/casement_sre"}]
set ::block(netlist) $::block(build)/synth/casement_sre.v
set ::block(sdc)     constraints/func.sdc
set ::block(macros)  {fakeram7_64x256 fakeregfile_64x64}

# The same thread count in every run keeps results repeatable.
set ::block(threads) 8

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
proc read_block_views {} {
  read_lef $::tech(tech_lef)
  foreach lef $::tech(cell_lefs) {
    read_lef $lef
  }
  foreach macro $::block(macros) {
    read_lef $::tech(lef_dir)/$macro.lef
  }

  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::tech(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    foreach macro $::block(macros) {
      read_liberty -corner $corner $::tech(lib_dir)/$macro.lib
    }
  }
}

proc read_block_constraints {} {
  read_sdc $::block(sdc)
  set_kit_rc
  set_dont_use $::tech(dont_use)
  set_thread_count $::block(threads)
}

# Runs the layout tool's own settings for a stage, which stand under tools/
# with the tool's other files.
proc tool_hook {stage} {
  set hook tools/hooks/$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# Reads a saved stage of this block.
proc open_stage {stage} {
  read_block_views
  read_db $::block(build)/$stage/$::block(name).odb
  read_block_constraints
}

# Writes a stage's database and its DEF.
proc save_stage {stage} {
  set dir $::block(build)/$stage
  file mkdir $dir
  write_db  $dir/$::block(name).odb
  write_def $dir/$::block(name).def
}

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------
# Local density for global placement. Cells fill 46% of the rows' area
# before the clock tree (run 004). At 0.60 the placer spread each bank over
# about two channels, and the SRAM words of banks 0 and 4 crossed their
# flushed SRAMs to reach logic beyond; at 0.70 a bank keeps nearer to its
# SRAMs and that crossing no longer overflows (run 012).
set ::block(place_density) 0.70

# Detailed routing starts only within this much of meeting setup.
set ::block(route_setup_allowance) 10

# ------------------------------------------------------------------------------
# Nets held by case analysis
# ------------------------------------------------------------------------------
# Case analysis holds scan_en and scan_mode in both modes, and a held net
# shows the repair no slew, so the scan_en tree kept slews of up to 0.5 ns.
# Each repair therefore runs once more with the mode's case values lifted.
# Before extraction it keeps a margin against the error of the estimates.
set ::block(held_slew_margin) 15

proc held_ports {} {
  set held {}
  set sdc [open $::block(sdc)]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\w+)\]} $line -> value port]} {
      dict set held $port $value
    }
  }
  close $sdc
  return $held
}

proc repair_held_nets {{margin ""}} {
  if {$margin eq ""} { set margin $::block(held_slew_margin) }
  set held [held_ports]

  dict for {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $margin
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# Signal ports whose net meets a cell other than a buffer or an inverter.
# The placement stage buffers every port, but a setup repair can take such a
# buffer out again on a critical input. Ports held by case analysis have no
# buffer, as in placement. The ECO puts back a buffer of this size.
set ::block(port_buffer) BUFx4_ASAP7_75t_R

proc unbuffered_ports {} {
  set held [held_ports]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $held [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
      set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# Worst setup, total negative setup and worst hold slack at each corner, in
# ps, printed and kept in the stage's timing.tsv for the margin check.
proc report_stage_timing {stage} {
  set dir $::block(build)/$stage
  file mkdir $dir
  set out [open $dir/timing.tsv w]
  puts $out "stage\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps"
  foreach corner {ss ff} {
    set setup [sta::worst_slack -max -corner $corner]
    set tns   [sta::total_negative_slack -max -corner $corner]
    set hold  [sta::worst_slack -min -corner $corner]
    puts [format "Stage %s at %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner $setup $tns $hold]
    puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f" $stage $corner $setup $tns $hold]
  }
  close $out
}

# Pin-box length, wire and total capacitance at SS of each signal net of
# two or more pins, for the correlation of estimates with extraction.
proc report_net_capacitance {file} {
  set corner [sta::find_corner ss]
  set out [open $file w]
  puts $out "net\tlength_um\twire_ff\ttotal_ff"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set wire  [$sta_net wire_capacitance $corner max]
    set total [$sta_net capacitance $corner max]
    puts $out [format "%s\t%.2f\t%.3f\t%.3f" [$net getName] $length [expr {$wire * 1e15}] [expr {$total * 1e15}]]
  }
  close $out
}

# The worst setup paths at SS, one a line: slack in ps, endpoint, and every
# point of the data path as pin and transition (^ rise, v fall), so that
# another timing of the same netlist can time the same path again.
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out "slack_ps\tendpoint\tpoints"
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    set points {}
    foreach point [get_property $path_end points] {
      if {![regexp {([\^v])max} [$point tag] -> edge]} {
        error "no transition in the path tag [$point tag]"
      }
      lappend points [get_full_name [$point pin]] $edge
    }
    puts $out [format "%.1f\t%s\t%s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] [join $points " "]]
  }
  close $out
}

# Setup slack at SS of every timing end, in ps.
proc report_endpoint_slack {file} {
  set out [open $file w]
  puts $out "endpoint\tslack_ps"
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [format "%s\t%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $out
}
