# ==============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ==============================================================================

set design [ord::get_db_block]
set db     [ord::get_db]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Cell kind, master and count of one cluster
set spare_mix {
  inv  INVx2_ASAP7_75t_L   2
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  aoi  AOI21x1_ASAP7_75t_L 1
  oai  OAI21x1_ASAP7_75t_L 1
  mux  AOI22x1_ASAP7_75t_L 1
  xor  XOR2x2_ASAP7_75t_L  1
  buf  BUFx4_ASAP7_75t_L   1
  flop SDFHx1_ASAP7_75t_R  2
}
set spare_tie   [lindex $::tech(tie_low) 0]
set spare_pitch 20.0

# Extra clusters over the units that late changes touch, spread along each
# unit's cells
set spare_units {
  bank0 {g_bank[0].u_bank.u_sack_builder.}  2
  bank1 {g_bank[1].u_bank.u_sack_builder.}  2
  bank2 {g_bank[2].u_bank.u_sack_builder.}  2
  bank3 {g_bank[3].u_bank.u_sack_builder.}  2
  bank4 {g_bank[4].u_bank.u_sack_builder.}  2
  sack  {u_sack_collector.}                 2
  regs  {u_regs.}                          16
}

# Clusters stand in two rows of cells, the flops in the lower one.
set cluster_width  4.2
set cluster_margin 1.0

# ------------------------------------------------------------------------------
# Row segments
# ------------------------------------------------------------------------------
set site_width [[[lindex [$design getRows] 0] getSite] getWidth]
set row_height [[[lindex [$design getRows] 0] getSite] getHeight]
set width_dbu  [ord::microns_to_dbu $cluster_width]
set margin_dbu [ord::microns_to_dbu $cluster_margin]

set segments {}
set rows_at {}
foreach row [$design getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_covers {rows_at y xlo xhi} {
  if {![dict exists $rows_at $y]} { return "" }
  foreach segment [dict get $rows_at $y] {
    lassign $segment lo hi orient
    if {$lo <= $xlo && $xhi <= $hi} { return $orient }
  }
  return ""
}

# Nearest lower-left corner to (x, y), inside the box when one is given,
# where both rows of a cluster hold its width and margin
proc nearest_site {x y {box ""}} {
  global segments rows_at width_dbu margin_dbu site_width row_height
  set best ""
  set best_distance ""
  foreach segment $segments {
    lassign $segment sy lo hi
    set xmin [expr {$lo + $margin_dbu}]
    set xmax [expr {$hi - $margin_dbu - $width_dbu}]
    if {$xmax < $xmin} continue
    if {$box ne ""} {
      lassign $box bx0 by0 bx1 by1
      if {$sy < $by0 || $sy + 2 * $row_height > $by1} continue
      set xmin [expr {max($xmin, $bx0)}]
      set xmax [expr {min($xmax, $bx1 - $width_dbu)}]
      if {$xmax < $xmin} continue
    }
    set cx [expr {min(max($x, $xmin), $xmax)}]
    set cx [expr {$lo + (($cx - $lo) / $site_width) * $site_width}]
    set distance [expr {abs($cx - $x) + abs($sy - $y)}]
    if {$best_distance ne "" && $distance >= $best_distance} continue
    set above [expr {$sy + $row_height}]
    if {[row_covers $rows_at $above [expr {$cx - $margin_dbu}] [expr {$cx + $width_dbu + $margin_dbu}]] eq ""} continue
    set best [list $cx $sy]
    set best_distance $distance
  }
  return $best
}

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------
# One cluster for each square of the pitch whose rows cover a quarter of it
# or more, at the site nearest the square's centre
set core [$design getCoreArea]
set pitch_dbu [ord::microns_to_dbu $spare_pitch]
set sites {}

for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch_dbu} {
  set y1 [expr {min($y0 + $pitch_dbu, [$core yMax])}]
  for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch_dbu} {
    set x1 [expr {min($x0 + $pitch_dbu, [$core xMax])}]
    set covered 0
    foreach segment $segments {
      lassign $segment sy lo hi
      if {$sy < $y0 || $sy >= $y1} continue
      incr covered [expr {max(0, min($hi, $x1) - max($lo, $x0)) * $row_height}]
    }
    if {$covered < 0.25 * ($x1 - $x0) * ($y1 - $y0)} continue
    set site [nearest_site [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [list $x0 $y0 $x1 $y1]]
    if {$site ne ""} { lappend sites [list grid {*}$site] }
  }
}

# The unit's placed cells in equal slices along its longer side, a cluster at
# the cell nearest the median of each slice
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set unit_points {}
foreach inst [$design getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {group prefix count} $spare_units {
    if {[string first $prefix $name] == 0} { dict lappend unit_points $group [$inst getLocation] }
  }
}

foreach {group prefix count} $spare_units {
  set points [expr {[dict exists $unit_points $group] ? [dict get $unit_points $group] : {}}]
  if {[llength $points] < $count} {
    error "spare group $group: [llength $points] cells of $prefix"
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $points [expr {$slice * [llength $points] / $count}] \
                              [expr {($slice + 1) * [llength $points] / $count - 1}]]
    set mx [median [lmap p $part { lindex $p 0 }]]
    set my [median [lmap p $part { lindex $p 1 }]]
    set target [lindex [lsort -integer -index 2 [lmap p $part {
      list {*}$p [expr {abs([lindex $p 0] - $mx) + abs([lindex $p 1] - $my)}]
    }]] 0]
    set site [nearest_site [lindex $target 0] [lindex $target 1]]
    if {$site eq ""} { error "spare group $group: no site near slice $slice" }
    lappend sites [list $group {*}$site]
  }
}

# ------------------------------------------------------------------------------
# Create
# ------------------------------------------------------------------------------
# Every input of a spare gate and the D of a spare flop hang on the tie net
# of their own cluster, so that a change cuts a pin off it and routes the
# new signal in metal. The flops are clocked by clk_core ahead of the tree
# and join the chains and scan_en like every other scan flop.
set clock_net [[$design findBTerm clk_core] getNet]
set scan_enable [$design findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "no clk_core or scan_en net for the spare flops"
}

proc place_cell {inst x y} {
  global rows_at
  set orient [row_covers $rows_at $y $x $x]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set counters {}
set created 0
foreach site $sites {
  lassign $site group x y
  dict incr counters $group
  set cluster "spare_${group}_[dict get $counters $group]"

  set tie_net [odb::dbNet_create $design ${cluster}_tie]
  set tie [odb::dbInst_create $design [$db findMaster $spare_tie] ${cluster}_tielo]
  [$tie findITerm [lindex $::tech(tie_low) 1]] connect $tie_net

  # Flops and tie in the lower row, gates in the upper one
  set lower [list $tie]
  set upper {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $design $master ${cluster}_$kind$n]
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        lappend lower $inst
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      lappend upper $inst
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  foreach cells [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
    set cursor $x
    foreach inst $cells {
      place_cell $inst $cursor $row_y
      incr cursor [[$inst getMaster] getWidth]
    }
  }
  incr created
}

global_connect

set area 0
set cells 0
foreach inst [$design getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
}
set groups [join [lmap {group count} $counters { string cat "$group $count" }] ", "]
puts [format "Spare cells: %d clusters (%s), %d cells, %.1f um2" $created $groups $cells \
  [expr {$area / double([$db getDbuPerMicron]) ** 2}]]
