# ==============================================================================
# change.tcl : joins of the CTRL change to the release 1.2 layout
# ==============================================================================
# Each input of the change logic is joined to a net of the routed database,
# found from the register that drives it. Each output takes over pins of an
# existing net: the SACK builder's reads of a bank's push, and the next
# state of the read data register. The clock and reset inputs are joined
# cell by cell to the nearest leaf of their trees.

set design [ord::get_db_block]

# Step of the window of fill lifted around each new cell's start, in um.
set ::block(change_fill_window) 2.0

# Clock load that the change may add to one leaf, in fF. A BUFx4 leaf
# slows by 1.32 ps per fF at SS, so 5 ps allows 3.8 fF, but the measured
# shift came out about 1.3 times the estimate because the whole leaf is
# routed again, and 3.0 fF is kept. A new register counts its 0.46 fF clock
# pin and 0.1 fF for each um to the leaf, which rounds up the 0.07 fF of
# wire per um that release 1.3's leaves grew by. The reach is half the tree
# builder's 40 um cluster diameter.
set ::block(change_leaf_load)  3.0
set ::block(change_leaf_pin)   0.46
set ::block(change_leaf_wire)  0.1
set ::block(change_leaf_reach) 20.0

proc register_net {name pin} {
  set inst [find_instance $name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "register $name has no net on $pin"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Register access
# ------------------------------------------------------------------------------
dict set change_join access_valid_n [register_net {u_cfg_cdc.access_valid$_DFF_P_} QN]
dict set change_join access_write_n [register_net {u_cfg_cdc.access_write$_DFFE_PP_} QN]
for {set bit 0} {$bit < 14} {incr bit} {
  dict set change_join "access_addr_n\[$bit\]" [register_net "u_cfg_cdc.access_addr\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set change_join "access_wdata_n\[$bit\]" [register_net "u_cfg_cdc.access_wdata\[$bit\]\$_DFFE_PP_" QN]
}

# The read data register's next state passes through the change logic.
for {set bit 0} {$bit < 32} {incr bit} {
  set inst [find_instance "u_regs.access_rdata\[$bit\]\$_DFFE_PP_"]
  dict set change_join "rdata_next\[$bit\]" [[$inst findITerm D] getNet]
  dict set change_takeover "rdata_next_changed\[$bit\]" [list [$inst findITerm D]]
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
# A bank's push is the one gate that reads the held SACK flag. Of its
# readers, those whose registers all lie in the SACK builder take the
# suppressed push. The room check at stage R keeps the push as it was.
proc reads_only_builder {iterm builder limit} {
  set queue [list $iterm]
  set seen {}
  while {[llength $queue]} {
    if {[dict size $seen] > $limit} {
      error "cone of [[$iterm getInst] getName] has more than $limit cells"
    }
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master]} {
      if {[string first $builder [plain_name [$inst getName]]] != 0} { return 0 }
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal]} { lappend queue $sink }
      }
    }
  }
  return 1
}

for {set bank 0} {$bank < $::env(NUM_BANKS)} {incr bank} {
  set prefix "g_bank\[$bank\].u_bank"
  dict set change_join "duplicate_n\[$bank\]" [register_net "$prefix.placed_h_duplicate\$_DFF_P_" QN]
  dict set change_join "late_n\[$bank\]"      [register_net "$prefix.placed_h_late\$_DFF_P_" QN]

  set sack  [register_net "$prefix.placed_h_sack\$_DFF_P_" QN]
  set valid [register_net "$prefix.placed_h_valid\$_DFF_P_" QN]
  set readers [lmap sink [$sack getITerms] {
    if {![$sink isInputSignal] || [[$sink getMTerm] getName] eq "SI"} continue
    set sink
  }]
  if {[llength $readers] != 1} {
    error "bank $bank: the held SACK flag has [llength $readers] readers, not one"
  }
  set gate [[lindex $readers 0] getInst]
  set inputs [lmap pin [$gate getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
  if {[lsort $inputs] ne [lsort [list $sack $valid]]} {
    error "bank $bank: [$gate getName] reads more than the held SACK and valid flags"
  }
  set push [[lindex [lmap pin [$gate getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
  dict set change_join "push_n\[$bank\]" $push

  set builder_pins {}
  foreach sink [$push getITerms] {
    if {[$sink isInputSignal] && [reads_only_builder $sink "$prefix.u_sack_builder." 5000]} {
      lappend builder_pins $sink
    }
  }
  if {![llength $builder_pins]} {
    error "bank $bank: no reader of the push lies in the SACK builder"
  }
  puts "Change: bank $bank push [$push getName], [llength $builder_pins] builder pins of [llength [$push getITerms]]"
  dict set change_takeover "push_suppressed_n\[$bank\]" $builder_pins
}

# ------------------------------------------------------------------------------
# Clock and reset
# ------------------------------------------------------------------------------
# The reset tree starts at the gate that reads the core reset synchronizer.
set sync [register_net {u_core_reset.u_sync.stage[2]$_DFF_P_} QN]
set roots [lmap sink [$sync getITerms] {
  if {![$sink isInputSignal] || [[$sink getMTerm] getName] eq "SI"} continue
  set sink
}]
if {[llength $roots] != 1} {
  error "the core reset synchronizer has [llength $roots] readers, not one"
}
set root_gate [[lindex $roots 0] getInst]
if {![string match OA21x* [[$root_gate getMaster] getName]]} {
  error "the core reset gate [$root_gate getName] is a [[$root_gate getMaster] getName], not the expected OA21"
}
dict set change_tree rst [[$root_gate findITerm Y] getNet]
dict set change_tree clk clk_core
