# ==============================================================================
# metal.tcl : metal-only change on the released database
# ==============================================================================
# The nets whose pins the edit file changes lose their wires and are routed
# in a scratch session read from DEF, in which every other net is a special
# net. On a routed database the router moves neighbours and clock trunks to
# make way, but it never moves a special wire. The new wiring is then loaded
# into this session's database.

source flow/$::env(BLOCK)/setup.tcl
source flow/$::block(name)/metal.tcl

# A test can name another edit file, and a thread count of its own.
if {[info exists ::env(METAL_EDITS)]} {
  set ::block(metal_edits) $::env(METAL_EDITS)
}
if {[info exists ::env(METAL_THREADS)]} {
  set ::block(threads) $::env(METAL_THREADS)
}
foreach key {metal_layers metal_edits} {
  if {![info exists ::block($key)]} {
    error "the block gives no $key"
  }
}
lassign [split $::block(metal_layers) -] bottom_layer top_layer

set report_dir  $::block(build)/metal
set scratch_dir $report_dir/scratch
file mkdir $scratch_dir

# ------------------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------------------
# The stage runs itself once more with METAL_STEP=route for the routing.
if {[info exists ::env(METAL_STEP)] && $::env(METAL_STEP) eq "route"} {
  read_lef $::tech(tech_lef)
  foreach lef $::tech(cell_lefs) {
    read_lef $lef
  }
  foreach macro $::block(macros) {
    read_lef $::tech(lef_dir)/$macro.lef
  }
  read_def $scratch_dir/held.def
  set_thread_count $::block(threads)

  set_routing_layers -signal $::block(metal_layers)
  global_route -congestion_report_file $scratch_dir/congestion.rpt
  detailed_route -output_drc $scratch_dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  puts "Metal: [check_wiring] wiring faults in the scratch session"
  write_def $scratch_dir/routed.def
  exit
}

# ------------------------------------------------------------------------------
# Base and edits
# ------------------------------------------------------------------------------
open_stage final
set design [ord::get_db_block]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set metal_connects {}
set metal_renames  {}
source $::block(metal_edits)
puts "Metal: [llength $metal_connects] connects and [llength $metal_renames] renames from $::block(metal_edits)"

# ------------------------------------------------------------------------------
# Connects
# ------------------------------------------------------------------------------
# Only signal nets may change, so the clock nets keep every wire.
set before {}
set created {}
foreach connect $metal_connects {
  if {[llength $connect] != 3} {
    error "connect {$connect} is not {instance pin net}"
  }
  lassign $connect name pin net_name
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  set net [$design findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design $net_name]
    dict set before $net_name {}
    lappend created $net_name
  }
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed eq "NULL"} continue
    if {[$changed isSpecial] || [$changed getSigType] ne "SIGNAL"} {
      error "connect {$connect} changes the [$changed getSigType] net [$changed getName], and only signal nets may change"
    }
    if {![dict exists $before [$changed getName]]} {
      dict set before [$changed getName] [pin_names $changed]
    }
  }

  # Spares and their tie nets are dont_touch, which bars reconnection, so the
  # mark is lifted for the move and then set again.
  set marked {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Every net whose pins changed is touched, and each keeps one driver.
set touched {}
dict for {name pins} $before {
  set net [$design findNet $name]
  if {[pin_names $net] eq $pins} continue
  lappend touched $name
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1} {
    error "net $name has $drivers drivers after the edits"
  }
  if {$drivers == 0 && $loads > 0} {
    error "net $name has $loads loads and no driver after the edits"
  }
  if {$loads == 0} {
    puts "Metal: net $name is left without loads"
  }
}
set touched [lsort $touched]
puts "Metal: [llength $touched] nets touched, [llength $created] of them new"

# ------------------------------------------------------------------------------
# Renames
# ------------------------------------------------------------------------------
foreach rename $metal_renames {
  if {[llength $rename] != 2} {
    error "rename {$rename} is not {old new}"
  }
  lassign $rename old new
  set inst [find_instance $old]
  if {[$design findInst $new] ne "NULL"} {
    error "rename {$rename}: instance $new exists already"
  }
  if {![$inst rename $new]} {
    error "rename {$rename} was refused"
  }
}

# ------------------------------------------------------------------------------
# Patched DEF
# ------------------------------------------------------------------------------
foreach name $touched {
  set wire [[$design findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $report_dir/patched.def
set nets_file [open $report_dir/touched_nets.txt w]
puts $nets_file [join $touched "\n"]
close $nets_file

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# A child's messages go to its log, so that exec fails on its exit code
# alone.
proc run_step {log args} {
  if {[catch {exec -ignorestderr {*}$args > $log 2>@1} message]} {
    set channel [open $log]
    set lines [split [string trimright [read $channel]] "\n"]
    close $channel
    puts [join [lrange $lines end-19 end] "\n"]
    error "step failed, see $log: $message"
  }
}

set lef_arguments [list --lef $::tech(tech_lef)]
run_step $scratch_dir/hold.log python3 scripts/metal_splice.py hold --def $report_dir/patched.def \
  --nets $report_dir/touched_nets.txt {*}$lef_arguments --out $scratch_dir/held.def

set start [clock seconds]
set ::env(METAL_STEP) route
run_step $scratch_dir/route.log [info nameofexecutable] -exit -no_splash [info script]
unset ::env(METAL_STEP)
puts "Metal: scratch session routed in [expr {[clock seconds] - $start}] s"

# Violations of a router report, all of them or those that name one of the
# given nets. A missing or unreadable report is an error.
proc violations {report {nets ""}} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set entries [regexp -all -inline -line {^\s*violation type.*$|^\s*srcs:.*$} $text]
  set count 0
  foreach entry $entries {
    if {[string match "*violation type*" $entry]} {
      if {$nets eq ""} { incr count }
      continue
    }
    foreach source [lrange $entry 1 end] {
      if {[string match net:* $source] && [string range $source 4 end] in $nets} {
        incr count
        break
      }
    }
  }
  if {[llength $entries] == 0 && [string trim $text] ne ""} {
    error "unreadable violation report $report"
  }
  return [list $count [regexp -all -line {^\s*violation type} $text]]
}

# The hold step keeps the clock rule's wider spacing by blockages over the
# clock wires. They overlap those wires and lie closer than the rule to some
# base neighbours, which the router reports between held shapes, so only
# violations on a touched net count.
lassign [violations $scratch_dir/drc.rpt $touched] scratch_violations scratch_reported
puts "Metal: $scratch_violations violations on the touched nets, [expr {$scratch_reported - $scratch_violations}]\
  others between held shapes and spacing blockages"
if {$scratch_violations} {
  error "the router left $scratch_violations violations on the touched nets, see $scratch_dir/drc.rpt"
}

run_step $scratch_dir/splice.log python3 scripts/metal_splice.py splice --def $report_dir/patched.def \
  --routed $scratch_dir/routed.def --nets $report_dir/touched_nets.txt {*}$lef_arguments \
  --out $scratch_dir/spliced.def --routes $scratch_dir/routes.def --report $report_dir/metal.rpt

# ------------------------------------------------------------------------------
# New wiring in the database
# ------------------------------------------------------------------------------
# Each routed statement is encoded path by path as the DEF reader would,
# since read_def -incremental updates only cells and pins.
proc load_wiring {file} {
  set design [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set channel [open $file]
  set text [read $channel]
  close $channel

  set loaded 0
  foreach statement [split $text ";"] {
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $statement]
    if {[lindex $tokens 0] ne "-"} continue
    set name [lindex $tokens 1]
    set net [$design findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "net $name is missing or still wired"
    }
    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} continue
    if {[lsearch -exact $tokens TAPER] >= 0 || [lsearch -exact $tokens NONDEFAULTRULE] >= 0} {
      error "net $name: wiring under a non-default rule is not loaded"
    }

    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED NEW}} {
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        $encoder newPath $layer ROUTED
      } elseif {[string index $token 0] eq "("} {
        lassign [string trim $token "()"] x_token y_token extension
        if {$x_token ne "*"} { set x $x_token }
        if {$y_token ne "*"} { set y $y_token }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[string trim [lindex $tokens [incr index]] "()"]
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$design findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "net $name: unexpected $token in its wiring"
      }
    }
    $encoder end
    incr loaded
  }
  return $loaded
}
puts "Metal: wiring of [load_wiring $scratch_dir/routes.def] nets loaded"

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------
detailed_route -check_only -output_drc $report_dir/drc.rpt -verbose 0
set layout_violations [lindex [violations $report_dir/drc.rpt] 0]
set wiring_faults [check_wiring]
puts "Metal: $layout_violations violations and $wiring_faults wiring faults in the whole layout"
if {$layout_violations || $wiring_faults} {
  error "the changed layout has $layout_violations violations and $wiring_faults wiring faults"
}
check_placement

save_stage metal
write_verilog $report_dir/$::block(name).v

# The database's DEF must equal the splice of the routed nets into the
# patched DEF, line for line.
run_step $scratch_dir/same.log cmp $scratch_dir/spliced.def $report_dir/$::block(name).def

# ------------------------------------------------------------------------------
# Comparison with the base
# ------------------------------------------------------------------------------
set report [open $report_dir/metal.rpt a]
puts $report "\nViolations: $scratch_violations on the touched nets in the scratch session,\
  $layout_violations in the whole layout"
puts $report "Wiring faults: $wiring_faults\n"
close $report
set compare_failed [catch {
  run_step $scratch_dir/compare.log python3 scripts/compare_metal.py --base $::block(build)/final/$::block(name).def \
    --changed $report_dir/$::block(name).def --touched $report_dir/touched_nets.txt {*}$lef_arguments
} message]
set channel [open $scratch_dir/compare.log]
set comparison [read $channel]
close $channel
set report [open $report_dir/metal.rpt a]
puts -nonewline $report $comparison
close $report

set channel [open $report_dir/metal.rpt]
puts [read $channel]
close $channel
if {$compare_failed} {
  error "the changed layout differs from the base beyond the touched nets: $message"
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::block(sdc)
extract_parasitics -ext_model_file $::tech(rcx_rules)
write_spef $report_dir/$::block(name).spef
read_spef $report_dir/$::block(name).spef

report_threshold_mix
report_design_area
report_clock_skew -digits 1
source flow/$::block(name)/sram_clocks.tcl
report_sram_clocks $report_dir/sram_clocks.tsv
report_stage_timing metal
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 1 > $report_dir/hold_paths.rpt
report_net_capacitance $report_dir/extracted_capacitance.tsv
report_endpoint_slack $report_dir/extracted_setup_slack.tsv
report_worst_paths $report_dir/extracted_setup_paths.tsv 1000

# The paths through the patch, the worst into each counter first
set patch_pins [get_pins -of_objects [get_cells {metal_* u_regs.ctrl_value[2]*}]]
report_checks -path_delay max -through $patch_pins -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout cap} -digits 1 > $report_dir/patch_setup_paths.rpt
report_checks -path_delay min -through $patch_pins -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout cap} -digits 1 > $report_dir/patch_hold_paths.rpt

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------
# Global routes give the estimate of the nets routed again, which the slack
# correlation reads over the route stage's estimate. The database is saved
# already, so these routes don't reach it.
# A net left without loads carries no timing and has no estimate.
set routed {}
foreach name $touched {
  set net [$design findNet $name]
  if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
    lappend routed $name
  }
}
set routed_file [open $report_dir/routed_nets.txt w]
puts $routed_file [join $routed "\n"]
close $routed_file
set clock_nets {}
foreach net [$design getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
write_spef -nets [get_nets $clock_nets] $report_dir/clock.spef
set routed_file [open $report_dir/routed_clock_nets.txt w]
close $routed_file
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing -spef_file $report_dir/grt.spef
