# ==============================================================================
# asap7.tcl : ASAP7 technology set-up shared by every block
# ==============================================================================
# Each entry only removes cells or tightens what the kit gives.

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set ::tech(platform)  $::env(FLOW_HOME)/platforms/asap7
set ::tech(dir)       [file dirname [file normalize [info script]]]
set ::tech(lib_dir)   $::tech(platform)/lib/NLDM
set ::tech(lef_dir)   $::tech(platform)/lef
set ::tech(tech_lef)  $::tech(lef_dir)/asap7_tech_1x_201209.lef
set ::tech(site)      asap7sc7p5t
set ::tech(tap_cell)  TAPCELL_ASAP7_75t_R
set ::tech(tie_high)  {TIEHIx1_ASAP7_75t_R H}
set ::tech(tie_low)   {TIELOx1_ASAP7_75t_R L}

# Threshold flavours, by their suffix in cell names and file names.
set ::tech(vts)       {R L SL}
set ::tech(vt_files)  {R RVT L LVT SL SLVT}

set ::tech(cell_lefs) [lmap vt $::tech(vts) { string cat $::tech(lef_dir)/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# Liberty by corner: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold.
foreach {corner tag} {ss SS ff FF} {
  set ::tech(libs,$corner) {}
  foreach vt $::tech(vts) {
    set name [dict get $::tech(vt_files) $vt]
    lappend ::tech(libs,$corner) \
      $::tech(lib_dir)/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $::tech(lib_dir)/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $::tech(lib_dir)/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $::tech(lib_dir)/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $::tech(lib_dir)/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
}

# ------------------------------------------------------------------------------
# Cells barred from synthesis and repair
# ------------------------------------------------------------------------------
set ::tech(dont_use) {}
# Kit list: sub-unit drive cells crowd the pin tracks.
lappend ::tech(dont_use) *x1p*_ASAP7* *xp*_ASAP7*
# Kit list: scan flops and clock gates come only from the scan swap and the RTL.
lappend ::tech(dont_use) SDF* ICG*
# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
lappend ::tech(dont_use) DFFHQx4_ASAP7*
# No scan flop has a set or clear pin.
lappend ::tech(dont_use) DFFASRHQN*_ASAP7*
# Every register clocks on the rising edge.
lappend ::tech(dont_use) DFFL*_ASAP7*
# Latches appear only inside the integrated clock gates.
lappend ::tech(dont_use) DHL*_ASAP7* DLL*_ASAP7*

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------
# LVT buffers keep the insertion delay, and the OCV paid on it, short
# without counting against the SLVT share.
set ::tech(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::tech(clock_root)    BUFx12_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------
# SLVT leaks several times more than LVT, so at most a quarter of the
# instances may use it.
set ::tech(slvt_cap) 0.25

# ------------------------------------------------------------------------------
# Rows, tracks and pins
# ------------------------------------------------------------------------------
# Taps every 25 um keep each cell within the kit's 30 um well-tie distance.
set ::tech(tap_distance) 25
# Rows stop 2 um short of a macro, so taps and endcaps fit beside it.
set ::tech(macro_row_halo) {2 2}

# Pins on the east and west edges use M4 and M6, on the north and south M5.
set ::tech(pin_layers_horizontal) {M4 M6}
set ::tech(pin_layers_vertical)   {M5}

# Share of each layer's free tracks that the global router must leave,
# measured on the routed layout by scripts/layer_usage.py. The router already
# takes out the supply wires, the macros and the M7 reservation. What it does
# not see are the detailed router's packing limit, which left about a tenth
# of the free tracks empty in the densest 1% of 2.16 um squares (M7 4%), and
# the pin pads of the cells on M2 (6%).
#
# M4 and M6 are not cut. The router takes whole tracks from a gcell edge,
# which holds about twelve M4 or nine M6 tracks, so the smallest cut costs
# 8% of M4 and 11% of M6 (0.15 cost two M6 tracks). The densest 1% of squares
# left 7% of M4 and 9% of M6 empty (run 014). Where the stacks under an M9
# strap cross a channel mouth, the rounded-off M6 track was the one the
# global routes lacked.
set ::tech(grt_adjustment) {M2 0.16 M3 0.10 M4 0.0 M5 0.10 M6 0.0 M7 0.05}

# Signals route on M2 to M7; M8 and M9 carry only the supply mesh.
set ::tech(signal_layers) M2-M7
set ::tech(clock_layers)  M4-M7

# One M7 track in three is kept for the top level's buses.
set ::tech(reserved_layer) M7
set ::tech(reserved_every) 3

proc make_kit_tracks {} {
  source $::tech(platform)/openRoad/make_tracks.tcl
}

# Blocks the reserved tracks over the whole die. Each blockage is 10 nm
# wide on the track's centre line, which keeps the via landings on the
# neighbouring free tracks outside its end-of-line window.
#
# Call it after the supply mesh. The mesh generator drops every via stack of
# a macro grid whose area holds a routing blockage, so the blockages cannot
# come first. The straps are centred on free tracks and their stacks are
# single cuts, so only a stack where a rail ends under a strap can land on a
# reserved track. Such stacks are removed whole here, and the grid must then
# pass check_power_grid.
proc reserve_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::tech(reserved_layer)]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  set width [ord::microns_to_dbu 0.010]

  set reserved {}
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $::tech(reserved_every) == 0} { lappend reserved $x }
    incr index
  }
  set step [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
  set first [lindex $reserved 0]
  # A supply shape on the layer must keep the layer's spacing to a wire on a
  # reserved track; one unit less lets a shape at exactly that spacing stay.
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing] - 1}]

  # Supply shapes on the layer, by the centre of their stack
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      set hits {}
      set boxes [$swire getWires]
      foreach box $boxes {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set on_layer [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
        } else {
          set on_layer [expr {[$box getTechLayer] eq $layer}]
        }
        if {!$on_layer} continue
        set low  [expr {int(ceil(double([$box xMin] - $width / 2 - $first) / $step))}]
        set high [expr {int(floor(double([$box xMax] + $width / 2 - $first) / $step))}]
        if {$high >= $low} {
          dict set hits [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
        }

        # The stack's own shapes on the layer, held to the spacing
        set spans {}
        if {[$box isVia]} {
          set x [lindex [$box getViaXY] 0]
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend spans [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
            }
          }
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
        foreach span $spans {
          lassign $span left right
          set low  [expr {int(ceil(double($left - $keep - $first) / $step))}]
          set high [expr {int(floor(double($right + $keep - $first) / $step))}]
          if {$high >= $low} {
            dict set hits [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
          }
        }
      }
      if {![dict size $hits]} continue
      foreach box $boxes {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict exists $hits $centre] && ([$box isVia] || [$box getWireShapeType] eq "DRCFILL")} {
          odb::dbSBox_destroy $box
        }
      }
      incr removed [dict size $hits]
    }
  }

  foreach x $reserved {
    odb::dbObstruction_create $block $layer \
      [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax]
  }
  puts "Reserved [llength $reserved] of $index $::tech(reserved_layer) tracks, removed $removed supply stacks from them"
}

# ------------------------------------------------------------------------------
# Wire parasitics for estimates
# ------------------------------------------------------------------------------
proc set_kit_rc {} {
  # Kit values first, for M1 and for anything the fitted table leaves out
  source $::tech(platform)/setRC.tcl

  # M8 and M9 carry no value in the kit, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The kit's values came from other designs and over-priced this block's
  # global-route estimate by 15 ps of setup at the median. The table is
  # fitted to this block's extraction by scripts/derive_layer_rc.py.
  source $::tech(dir)/asap7_rc.tcl
}

# ------------------------------------------------------------------------------
# Setup margins by stage
# ------------------------------------------------------------------------------
# Placement estimates miss the clock skew and detour of routing.
set ::tech(setup_margin,place) 70
# The propagated tree is known, routing detours are not.
set ::tech(setup_margin,cts)   40
# Global routes miss coupling and the detailed router's detours.
set ::tech(setup_margin,grt)   20
# Extracted parasitics are final.
set ::tech(setup_margin,final) 0

# Hold is repaired with 10 ps in hand at the fast corner, against the
# estimate's error on short paths.
set ::tech(hold_margin) 10
# On extracted wires that error is gone, and what is left is the difference
# between the flow's extraction and sign-off's, which read one hold path
# 4.7 ps worse in run 013. In shift mode the 10 ps had made the final repair
# pad about 500 ends that met hold, for two that missed.
set ::tech(hold_margin,final) 5

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Prints the share of standard cells in each threshold flavour.
proc report_threshold_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
  puts [format "Threshold mix: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, cap %.0f%%)" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $::tech(slvt_cap)}]]
  return $share
}

# ------------------------------------------------------------------------------
# Extraction and fill
# ------------------------------------------------------------------------------
set ::tech(rcx_rules)  $::tech(platform)/rcx_patterns.rules
# Fill goes in after routing, so it holds plain fillers of each threshold
# flavour, which the gap's neighbours decide, and no decap cells, whose M1
# could come too close to the routed wires.
set ::tech(fill_cells) [concat {*}[lmap vt $::tech(vts) { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
