# ==============================================================================
# pdn.tcl : supply mesh of casement_sre
# ==============================================================================

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core mesh
# ------------------------------------------------------------------------------
# Rails on M1 and M2 and vertical M9 straps in VDD-VSS pairs. M9 becomes the
# block's supply pins.
set m9_width   1.6
set m9_spacing [expr {$::floorplan(m9_pair_gap) - $m9_width}]
set m9_offset  $::floorplan(m9_offset)

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $::floorplan(m9_pitch) -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}

# Each rail is fed by a stack of single cuts under every M9 strap of its
# net. The strap centres lie on free M7 tracks, which keeps the stacks off
# the tracks reserved after the mesh is built.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAM supply stripes on M4 are fed the same way where M9 crosses them.
# Horizontal M8 straps tie the M9 straps together over each macro. Over the
# rows they would cut the rails beneath them off from every stack, so they
# stay over the macros.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeregfile_64x64} -halo {2 2 2 2}

add_pdn_stripe -grid macros -layer M8 -width 0.32 -spacing 2.11 -pitch 9.72 -offset 2.0

add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $::block(build)/floorplan/failed_vias.rpt

# ------------------------------------------------------------------------------
# M6 room over the SRAMs
# ------------------------------------------------------------------------------
# Only M6 crosses an SRAM east to west, and a stack on every M4 supply stripe
# leaves 312 of the 731 M6 tracks free over it. Stacks are kept on one stripe
# in three of each net, which leaves 592 tracks free and still feeds each
# SRAM through some 60 stacks a net. None is kept within 3 um of the pin
# edge, where the wires to the pins and those crossing the SRAM meet, since
# the stacks there left the global router one M6 track short.
set pin_edge_clearance [ord::microns_to_dbu 3.0]
proc via_of {wire} {
  set via [$wire getBlockVia]
  if {$via eq "NULL"} { set via [$wire getTechVia] }
  return $via
}

set keep_every 3
set design [ord::get_db_block]
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  # The kit's SRAM has its pins on the west side of its own outline.
  set pin_edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  foreach net [list [$design findNet VDD] [$design findNet VSS]] {
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]
      set stripes {}
      foreach wire $boxes {
        if {![$wire isVia] || [[[via_of $wire] getBottomLayer] getName] ne "M4"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        dict set stripes $y 1
      }
      set dropped {}
      set index 0
      foreach y [lsort -integer [dict keys $stripes]] {
        if {$index % $keep_every != 0} { dict set dropped $y 1 }
        incr index
      }
      foreach wire $boxes {
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {![dict exists $dropped $y] && abs($x - $pin_edge) >= $pin_edge_clearance} continue
        if {[$wire isVia]} {
          set via [via_of $wire]
          set single [expr {[$via getBottomLayer] ne [[ord::get_db_tech] findLayer M8] || [string match *_1_1_* [$via getName]]}]
          if {$single} { odb::dbSBox_destroy $wire }
        } elseif {[$wire getWireShapeType] eq "DRCFILL"} {
          odb::dbSBox_destroy $wire
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Repeated stacks over the macros
# ------------------------------------------------------------------------------
# One single-cut stack a stripe left 39 mV of static drop at the context
# files, which draw about 11 mA through 16 stripes of each net. Each stack on
# a macro stripe is therefore repeated every six M7 tracks along its strap,
# which keeps every copy on a free M7 track and the M8 patches of two copies
# apart. The copies end in a plain V8 cut, since the strap-wide pad of the
# first stack's V8 would stand out of the strap.
set stack_step    [ord::microns_to_dbu 0.384]
set stack_offsets [list [expr {-2 * $stack_step}] [expr {-$stack_step}] $stack_step [expr {2 * $stack_step}]]
set stack_inset   [ord::microns_to_dbu 0.2]
set kit           [ord::get_db_tech]
set plain_v8      [$kit findVia VIA89]

set copies 0
foreach inst [$design getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_edge ""
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin_edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  }
  foreach net [list [$design findNet VDD] [$design findNet VSS]] {
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]

      set stacks {}
      foreach wire $boxes {
        if {![$wire isVia] || [[[via_of $wire] getBottomLayer] getName] ne "M4"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        lappend stacks [list $x $y]
      }

      foreach stack $stacks {
        lassign $stack x y
        set offsets {}
        foreach dx $stack_offsets {
          if {$x + $dx < [$box xMin] + $stack_inset || $x + $dx > [$box xMax] - $stack_inset} continue
          if {$pin_edge ne "" && abs($x + $dx - $pin_edge) < $pin_edge_clearance} continue
          lappend offsets $dx
        }
        foreach wire $boxes {
          if {[$wire xMin] > $x || [$wire xMax] < $x || [$wire yMin] > $y || [$wire yMax] < $y} continue
          if {[$wire isVia]} {
            if {([$wire xMin] + [$wire xMax]) / 2 != $x || ([$wire yMin] + [$wire yMax]) / 2 != $y} continue
            set via [via_of $wire]
            if {[[$via getTopLayer] getName] eq "M9"} { set via $plain_v8 }
            foreach dx $offsets {
              odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
            }
            incr copies [llength $offsets]
          } elseif {[$wire getWireShapeType] eq "DRCFILL"} {
            foreach dx $offsets {
              odb::dbSBox_create $swire [$wire getTechLayer] [expr {[$wire xMin] + $dx}] [$wire yMin] \
                [expr {[$wire xMax] + $dx}] [$wire yMax] DRCFILL
            }
          }
        }
      }
    }
  }
}
puts "Supply vias repeated over the macros: $copies"
