# ==============================================================================
# swap.tcl : replace plain flops with muxed-D scan flops
# ==============================================================================
# DFFHQNxN becomes SDFHxN of the same threshold. Both store the complement
# of D on QN, so the function is unchanged while SE is low. SE joins scan_en
# here; SI is joined when the chains are stitched.

set design [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$design findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $design $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrigin {*}$origin
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}

global_connect
puts "Scan swap: $swapped flops replaced"
