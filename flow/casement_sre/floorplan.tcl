# ==============================================================================
# floorplan.tcl : outline, bank tiles and pins of casement_sre
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze: the synthesized cells and macros of
# the frozen netlist at 61% utilization, with the width 1.5 times the height.
# It no longer follows the netlist, so that the level above keeps its slot.
set core_width   255.96
set core_height  170.64
set margin       2.16
set site_width   0.054
set sram_height  46.8
set sram_width   33.25
set rf_width     8.36
set rf_height    28.0
set m4_pitch     0.048
set row_gap      0.096
set south_least  10.0
set band_least   10.0

set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { incr banks }
}

# Two columns of tiles, one row for each pair of banks. With an odd count
# the east position of the top row is left to logic.
set tile_rows [expr {($banks + 1) / 2}]

# The rows of tiles stand two M4 pitches apart. An SRAM's lowest pin lies
# 48 nm above its edge, and a wire leaving it would otherwise come closer
# than the 72 nm that M4 asks of the wide obstruction of the SRAM below.
set south_band [expr {$core_height - $tile_rows * $sram_height - ($tile_rows - 1) * $row_gap}]
if {$south_band < $south_least} {
  error "core height $core_height um leaves $south_band um for the south band"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $::tech(site) \
  -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks

puts [format "Outline: core %.2f x %.2f um, south band %.2f um" $core_width $core_height $south_band]

# ------------------------------------------------------------------------------
# Supply strap positions
# ------------------------------------------------------------------------------
# The M9 straps come in VDD-VSS pairs 57 M7 tracks apart, every 174 tracks,
# with each strap centred on a free M7 track. The register files are placed
# under a pair, so that both supplies cross every macro, and the next pairs
# fall on the row segments left and right of each register file.
set m7_pitch     0.064
set m7_offset    0.016
set pair_tracks  57
set pitch_tracks 174
set ::floorplan(m9_pair_gap)   [expr {$pair_tracks * $m7_pitch}]
set ::floorplan(m9_pitch)      [expr {$pitch_tracks * $m7_pitch}]

# ------------------------------------------------------------------------------
# Bank tiles
# ------------------------------------------------------------------------------
# Two columns of tiles, even banks west. A tile holds the placed SRAM
# (pins east), a logic channel and the flushed SRAM (pins west). The register
# file stands at the north end of the channel with its pins facing west.
set channel     44.86
set tile_width  [expr {2 * $sram_width + $channel}]
set band_total  [expr {$core_width - 2 * $tile_width}]
set west_share  0.45
set west_band   [expr {round($band_total * $west_share / $site_width) * $site_width}]
if {$west_band < $band_least || $band_total - $west_band < $band_least} {
  error "core width $core_width um leaves $band_total um for the west and east bands"
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# The strap grid starts from the pair nearest the middle of the first
# column's channel. The tile width is ten strap pitches, so the second
# column's register files sit under a pair as well.
set centre [expr {$core_x0 + $west_band + $sram_width + $channel / 2}]
set track  [expr {round(($centre - $::floorplan(m9_pair_gap) / 2 - $m7_offset) / $m7_pitch)}]
while {$track % $::tech(reserved_every) != 1} { incr track -1 }
set m9_first [expr {$m7_offset + $track * $m7_pitch}]
set m9_first [expr {$m9_first - $::floorplan(m9_pitch) * floor(($m9_first - $core_x0) / $::floorplan(m9_pitch))}]
set ::floorplan(m9_offset) [expr {$m9_first - $core_x0}]

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::block(macros)} continue
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> bank]} {
    error "no bank index in macro name $name"
  }
  set column [expr {$bank % 2}]
  set row    [expr {$bank / 2}]
  set tile_x [expr {$core_x0 + $west_band + $column * $tile_width}]
  set tile_y [expr {$core_y0 + $south_band + $row * ($sram_height + $row_gap)}]

  if {$master eq "fakeregfile_64x64"} {
    set centre [expr {$tile_x + $sram_width + $channel / 2}]
    set pair   [expr {round(($centre - $::floorplan(m9_pair_gap) / 2 - $m9_first) / $::floorplan(m9_pitch))}]
    set vdd_x  [expr {$m9_first + $pair * $::floorplan(m9_pitch)}]
    set x [snap [expr {$vdd_x + $::floorplan(m9_pair_gap) / 2 - $rf_width / 2}] $site_width]
    # Its M4 pins lie on tracks only at a whole number of M4 pitches, so the
    # file is moved down to the next one below the tile's north edge.
    set y [expr {floor(($tile_y + $sram_height - $rf_height) / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  } elseif {[string match *placed* $name]} {
    # The east column's placed SRAM abuts the west column's flushed SRAM,
    # whose snapped edge it takes, since a sliver between the two breaks
    # the spacing of their obstructions.
    set x [snap $tile_x $site_width]
    if {$column == 1} {
      set x [expr {[snap [expr {$tile_x - $tile_width + $sram_width + $channel}] $site_width] + $sram_width}]
    }
    place_macro -macro_name $name -location [list $x $tile_y] -orientation MY -exact
  } elseif {[string match *flushed* $name]} {
    set x [snap [expr {$tile_x + $sram_width + $channel}] $site_width]
    place_macro -macro_name $name -location [list $x $tile_y] -orientation R0 -exact
  } else {
    error "macro $name is neither a placed nor a flushed SRAM"
  }
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Event inputs west, SACKs and responses east, the rest south.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [ports_matching {arr_* plc_* fls_*}]            -region left:*
set_io_pin_constraint -pin_names [ports_matching {sack_* rsp_*}]                 -region right:*
set_io_pin_constraint -pin_names [ports_matching {clk_* rst_* cfg_* scan_*}]     -region bottom:*

# The core clock enters at the middle of the south edge, below the tile
# columns, so that its tree reaches the three tile rows evenly.
place_pin -pin_name clk_core -layer M5 -force_to_die_boundary \
  -location [list [expr {$core_x0 + $west_band + $tile_width}] 0]

place_pins -hor_layers $::tech(pin_layers_horizontal) -ver_layers $::tech(pin_layers_vertical) \
  -exclude top:* -corner_avoidance 5
