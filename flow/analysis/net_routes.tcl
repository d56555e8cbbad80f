# ==============================================================================
# net_routes.tcl : routed length by layer of chosen nets
# ==============================================================================
# ROUTES_STAGE is grt (global routes) or route (detailed wires), ROUTES_NETS
# lists the nets, one a line, and ROUTES_OUT names the length table. The pin
# box, the extent of the guides and their length by layer go to ROUTES_OUT.box.
# A guide's length runs from the centre of its first gcell to that of its
# last, because the length table adds a whole gcell to every global wire.

source flow/$::env(BLOCK)/setup.tcl
set stage $::env(ROUTES_STAGE)
open_stage $stage
set db_block [ord::get_db_block]

set nets {}
set handle [open $::env(ROUTES_NETS)]
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && [$db_block findNet $line] ne "NULL"} { lappend nets $line }
}
close $handle

if {$stage eq "grt"} {
  report_wire_length -net $nets -file $::env(ROUTES_OUT) -verbose -global_route
} else {
  report_wire_length -net $nets -file $::env(ROUTES_OUT) -verbose -detailed_route
}

# Pin box and guide box in microns
set out [open $::env(ROUTES_OUT).box w]
puts $out "net\tpins\tpin_box\tguide_box\tguide_lengths"
foreach name $nets {
  set net [$db_block findNet $name]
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
  set pin_box {}
  if {[llength $xs]} {
    set pin_box [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { format %.2f [ord::dbu_to_microns $value] }]
  }

  set guide_box {}
  set lengths {}
  set guides [$net getGuides]
  foreach guide $guides {
    set box [$guide getBox]
    set width [$box dx]
    set height [$box dy]
    dict incr lengths [[$guide getLayer] getName] [expr {max($width, $height) - min($width, $height)}]
  }
  if {[llength $guides]} {
    set boxes [lmap guide $guides { $guide getBox }]
    set guide_box [lmap value [list \
      [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]] \
      { format %.2f [ord::dbu_to_microns $value] }]
  }
  set lengths [dict map {layer length} $lengths { format %.2f [ord::dbu_to_microns $length] }]
  puts $out "$name\t[llength $xs]\t$pin_box\t$guide_box\t$lengths"
}
close $out
