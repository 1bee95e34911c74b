# Holds a placed level and its flow settings to the floorplan and scan targets.
#
# Run with openroad -no_init -exit. CHECK_DB is the placed database of the
# line slice or the top, and CHECK_VARS the flow's settings as ORFS writes
# them (make vars). The slice also needs CHECK_SYNTH_DB, the synthesized
# database, for its starting utilization. Prints one line per check and exits
# 1 on any failure.

set failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL $check: $message"
}
proc pass {check message} {
  puts "PASS $check: $message"
}

foreach var {CHECK_DB CHECK_VARS} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    puts "FAIL setup: $var names no file"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set level [$block getName]

# Targets
if {$level eq "pcu_slice"} {
  set utilization_target 53.0
  set utilization_band 2.0
  set keep_out {2.0 2.0}
  set halo_settings {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
  set spine {10.0 20.0}
  set south_channel 12.0
  set top_layer M5
  set supply_pin_layer M5
  set sides {
    south {in_* coef_* cfg_* clk rst_n scan_en scan_mode scan_in*}
    north {out_* scan_out*}
  }
  set chain_count 8
  set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk}
  set chain_end_avoid {}
} elseif {$level eq "pcu_top"} {
  set columns 4
  set vertical_channel 12.0
  set horizontal_channel 10.0
  set channel_max 12.0
  # Slice origins are rounded to these steps (flow/pcu_top/geometry.tcl)
  set x_step 0.048
  set y_step 0.27
  # Row halo round each slice (flow/pcu_top/floorplan.mk)
  set keep_out {1.08 0.54}
  set halo_settings {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TOP_ROW_HALO_X TOP_ROW_HALO_Y}
  # Placement runs without routability mode because the top's cells fill
  # under 5% of the channels (flow/pcu_top/place.mk).
  set channel_fill_max 5.0
  set top_layer M7
  set slice_top_layer M5
  set supply_layers {M8 M9}
  # The grid's pins (flow/pcu_top/pdn.tcl)
  set supply_pin_layer M9
  set sides {
    south {bf_* reg_* clk rst_n}
    north {env_* scan_*}
    west {cap_in*}
    east {cap_out*}
  }
  # Span of the clock pin (flow/pcu_top/pins.tcl)
  set clock_offset 0.5
  set capture_width 136
  set chain_count 68
  set slice_chains 8
  set chain_clocks {64 clk 65 clk 66 clk 67 reg_clk}
  # First synchronizer stages (flow/pcu_top/post_global_place_skip_io.tcl)
  set chain_end_avoid {*/meta$_DFF_P_}
} else {
  puts "FAIL setup: CHECK_DB holds $level, not pcu_slice or pcu_top"
  exit 1
}

# Flow settings, read into a namespace of their own
namespace eval flow {}
set settings [open $::env(CHECK_VARS)]
foreach line [split [read $settings] \n] {
  if {[regexp {^set env\((\w+)\) (.*)$} $line -> name value]} {
    set flow::($name) [lindex $value 0]
  }
}
close $settings
proc setting {name} {
  if {![info exists flow::($name)]} {
    fail settings "$name is not set"
    return ""
  }
  return $flow::($name)
}

# SRAMs in the slice, slices in the top
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$level eq "pcu_top"} {
  set slice_master [[ord::get_db] findMaster pcu_slice]
  if {$slice_master eq "NULL"} {
    puts "FAIL setup: CHECK_DB has no pcu_slice master"
    exit 1
  }
  set slice_width [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]
}

# Routing layers

set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer eq $top_layer} {
  pass layers "MAX_ROUTING_LAYER is $max_layer"
} else {
  fail layers "MAX_ROUTING_LAYER is '$max_layer', expected $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

if {$level eq "pcu_slice"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail layers "[$net getName] has supply wiring on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
}

if {$level eq "pcu_top"} {
  # Lower layers and pin layers within M1 to M7
  set failures_before $failures
  foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    foreach layer [setting $name] {
      set found [$tech findLayer $layer]
      if {$found eq "NULL" || [$found getRoutingLevel] < 1 || [$found getRoutingLevel] > $top_level} {
        fail layers "$name holds '$layer', outside M1 to $top_layer"
      }
    }
  }
  if {$failures == $failures_before} {
    pass layers "MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, IO_PLACER_H and IO_PLACER_V lie within M1 to $top_layer"
  }

  # Supply straps on M8 and M9
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set missing {}
    foreach layer $supply_layers {
      if {![dict exists $layers $layer]} {
        lappend missing $layer
      }
    }
    if {[llength $missing]} {
      fail layers "[$net getName] has no straps on [join $missing { and }]"
    } else {
      pass layers "[$net getName] has straps on [join $supply_layers { and }]"
    }
  }
  if {!$supplies} {
    fail layers "no supply net"
  }

  # The slice abstract keeps M6 and M7 free for the top
  set above {}
  set slice_level [[$tech findLayer $slice_top_layer] getRoutingLevel]
  set shapes [$slice_master getObstructions]
  foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $slice_level} {
      dict set above [$layer getName] 1
    }
  }
  if {[dict size $above]} {
    fail layers "pcu_slice has pins or obstructions on [dict keys $above], above $slice_top_layer"
  } else {
    pass layers "pcu_slice has no pin or obstruction above $slice_top_layer"
  }
}

# Utilization

if {$level eq "pcu_slice"} {
  if {![info exists ::env(CHECK_SYNTH_DB)] || ![file exists $::env(CHECK_SYNTH_DB)]} {
    puts "FAIL setup: CHECK_SYNTH_DB names no file"
    exit 1
  }
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(CHECK_SYNTH_DB)
  set synth_block [[$synth_db getChip] getBlock]
  set synth_dbu [$synth_block getDbUnitsPerMicron]
  set synth_cell_area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set synth_cell_area [expr {$synth_cell_area + double([$master getWidth]) * [$master getHeight] / ($synth_dbu * $synth_dbu)}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}]
  set text [format "%.1f%% at start (%.0f um2 of cells and %.0f um2 of macros in a %.2f x %.2f um core)" \
    $utilization $synth_cell_area $macro_area [um [$core dx]] [um [$core dy]]]
  if {abs($utilization - $utilization_target) <= $utilization_band} {
    pass utilization $text
  } else {
    fail utilization "$text, expected ${utilization_target}% +- $utilization_band"
  }
  set aspect [expr {double([$core dy]) / [$core dx]}]
  if {$aspect < 0.95 || $aspect > 1.05} {
    fail utilization [format "core aspect %.3f is not near square" $aspect]
  }
}

if {$level eq "pcu_top"} {
  # Die of (4 S + 60) x (2 S + 30), exactly 2:1
  set die_width [expr {$columns * $slice_width + ($columns + 1) * $vertical_channel}]
  set die_height [expr {2 * $slice_height + 3 * $horizontal_channel}]
  set text [format "die %.3f x %.3f um for a %.3f x %.3f um slice" \
    [um [$die dx]] [um [$die dy]] $slice_width $slice_height]
  if {abs([$die dx] - round($die_width * $dbu)) <= $grid && abs([$die dy] - round($die_height * $dbu)) <= $grid &&
      abs([$die dx] - 2 * [$die dy]) <= 2 * $grid} {
    pass utilization "$text, 2:1"
  } else {
    fail utilization [format "%s, expected %.3f x %.3f um, 2:1" $text $die_width $die_height]
  }

  # Cells of the top's own in the core beside the slices, without taps and fillers
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set channel_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set fill [expr {100.0 * $cell_area / $channel_area}]
  set text [format "cells fill %.1f%% of the channels (%.0f of %.0f um2)" $fill $cell_area $channel_area]
  if {$fill <= $channel_fill_max} {
    pass utilization $text
  } else {
    fail utilization "$text, expected at most $channel_fill_max%"
  }
}

# Macros

if {$level eq "pcu_slice"} {
  proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend found $inst
      }
    }
    return $found
  }
  set line_store [macros_of fakeram_256x128]
  set history_block [macros_of fakeram7_64x256]
  if {[llength $line_store] != 4 || [llength $history_block] != 4 || [llength $macros] != 8} {
    fail macros "found [llength $line_store] fakeram_256x128 and [llength $history_block] fakeram7_64x256 of [llength $macros] macros, expected 4 and 4"
  }

  set failures_before_macros $failures
  set grid [$tech getManufacturingGrid]
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  set m4_tracks {}
  foreach y [$m4_grid getGridY] {
    dict set m4_tracks $y 1
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail macros "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail macros "$name is off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {![dict exists $m4_tracks $center]} {
        incr off_track
      }
    }
    if {$off_track} {
      fail macros "$name has $off_track pins off the M4 tracks"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail macros "$name overlaps [$other getName]"
      }
    }
  }

  if {$failures == $failures_before_macros} {
    pass macros "[llength $macros] macros fixed inside the core, on grid and on the M4 tracks, none overlapping"
  }
}

if {$level eq "pcu_top"} {
  # Slice i in column i % 4 of row i / 4, fixed in R0, pins on the top's M5 tracks
  set slices {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "pcu_slice" && [regexp {^g_slice\[(\d+)\][./]u_slice$} $name -> index]} {
      dict set slices $index $inst
    }
  }
  set failures_before $failures
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7} || [llength $macros] != 8} {
    fail slices "found slices [lsort -integer [dict keys $slices]] among [llength $macros] macros, expected g_slice\[0\] to g_slice\[7\] alone"
  }
  set m5_tracks {}
  foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    dict set m5_tracks $x 1
  }
  dict for {index inst} $slices {
    set box [$inst getBBox]
    set x [expr {$vertical_channel + $index % $columns * ($slice_width + $vertical_channel)}]
    set y [expr {$horizontal_channel + $index / $columns * ($slice_height + $horizontal_channel)}]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail slices "slice $index is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      fail slices "slice $index is [$inst getOrient], expected R0"
    }
    if {abs([um [$box xMin]] - $x) > $x_step / 2 + [um $grid] || abs([um [$box yMin]] - $y) > $y_step / 2 + [um $grid]} {
      fail slices [format "slice %d is at (%.3f, %.3f), expected (%.3f, %.3f) within half of %.3f x %.3f um" \
        $index [um [$box xMin]] [um [$box yMin]] $x $y $x_step $y_step]
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {![dict exists $m5_tracks [expr {([$pin xMin] + [$pin xMax]) / 2}]]} {
        incr off_track
      }
    }
    if {$off_track} {
      fail slices "slice $index has $off_track pins off the top's M5 tracks"
    }
  }
  if {$failures == $failures_before} {
    pass slices "8 slices fixed in R0, slice i in column i % 4 of row i / 4, pins on the M5 tracks"
  }

  # Vertical channels and strips in each row, horizontal ones in each column,
  # compared in database units
  proc channel {name low high nominal step} {
    set width [expr {$high - $low}]
    set least [expr {round(($nominal - $step) * $::dbu)}]
    set most [expr {round(min($nominal + $step, $::channel_max) * $::dbu)}]
    if {$width < $least || $width > $most} {
      fail channels [format "%s is %.3f um, expected %.3f to %.3f um" $name [um $width] [um $least] [um $most]]
    }
    return [um $width]
  }
  if {[dict size $slices] == 8} {
    set vertical {}
    set horizontal {}
    set failures_before $failures
    for {set row 0} {$row < 2} {incr row} {
      set west [$die xMin]
      for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$row * $columns + $column}]
        set box [[dict get $slices $index] getBBox]
        lappend vertical [channel "channel west of slice $index" $west [$box xMin] $vertical_channel $x_step]
        set west [$box xMax]
      }
      lappend vertical [channel "strip east of slice $index" $west [$die xMax] $vertical_channel $x_step]
    }
    for {set column 0} {$column < $columns} {incr column} {
      set south [[dict get $slices $column] getBBox]
      set north [[dict get $slices [expr {$column + $columns}]] getBBox]
      lappend horizontal [channel "strip south of slice $column" [$die yMin] [$south yMin] $horizontal_channel $y_step]
      lappend horizontal [channel "channel north of slice $column" [$south yMax] [$north yMin] $horizontal_channel $y_step]
      lappend horizontal [channel "strip north of slice [expr {$column + $columns}]" [$north yMax] [$die yMax] $horizontal_channel $y_step]
    }
    if {$failures == $failures_before} {
      pass channels [format "vertical %.3f to %.3f um, horizontal %.3f to %.3f um, none over %.0f um" \
        [tcl::mathfunc::min {*}$vertical] [tcl::mathfunc::max {*}$vertical] \
        [tcl::mathfunc::min {*}$horizontal] [tcl::mathfunc::max {*}$horizontal] $channel_max]
    }
  } else {
    fail channels "channels are not measured without the eight slices"
  }
}

# Keep-outs round the macros: the rows' halo settings, the rows, the cells

lassign $keep_out keep_out_x keep_out_y
if {$keep_out_x == $keep_out_y} {
  set keep_out_text "$keep_out_x um"
} else {
  set keep_out_text "$keep_out_x um sideways and $keep_out_y um north and south"
}
set failures_before $failures
foreach name $halo_settings {
  set halo [setting $name]
  set least [expr {[string index $name end] eq "X" ? $keep_out_x : $keep_out_y}]
  if {![string is double -strict $halo] || round($halo * $dbu) < round($least * $dbu)} {
    fail keep-out "$name is '$halo', expected at least $least um"
  }
}
set clear_x [expr {round($keep_out_x * $dbu)}]
set clear_y [expr {round($keep_out_y * $dbu)}]
set kept {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend kept [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
    [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}] $macro]
}
# The macro whose keep-out a box reaches into, or ""
proc kept_by {box} {
  foreach area $::kept {
    lassign $area x1 y1 x2 y2 macro
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return $macro
    }
  }
  return ""
}
set rows 0
foreach row [$block getRows] {
  set macro [kept_by [$row getBBox]]
  if {$macro ne ""} {
    if {!$rows} {
      fail keep-out "row [$row getName] reaches within $keep_out_text of [string map {\\ {}} [$macro getName]]"
    }
    incr rows
  }
}
if {$rows} {
  fail keep-out "$rows rows in all reach into a keep-out"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set macro [kept_by [$inst getBBox]]
  if {$macro ne ""} {
    if {!$intruders} {
      fail keep-out "[$inst getName] lies within $keep_out_text of [string map {\\ {}} [$macro getName]]"
    }
    incr intruders
  }
}
if {$intruders} {
  fail keep-out "$intruders cells in all lie within $keep_out_text of a macro"
}
if {$failures == $failures_before} {
  pass keep-out "no row and no cell within $keep_out_text of a macro, and the row halos are at least that"
}

# Macro orientation: which edge holds the signal pins

if {$level eq "pcu_slice"} {
  proc pin_edge {inst} {
    set lx ""
    set ux ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set lx [expr {$lx eq "" ? [$box xMin] : min($lx, [$box xMin])}]
      set ux [expr {$ux eq "" ? [$box xMax] : max($ux, [$box xMax])}]
    }
    set box [$inst getBBox]
    if {$lx == [$box xMin] && $ux < ([$box xMin] + [$box xMax]) / 2} {
      return west
    }
    if {$ux == [$box xMax] && $lx > ([$box xMin] + [$box xMax]) / 2} {
      return east
    }
    return mixed
  }

  proc by_x {insts} {
    set keyed {}
    foreach inst $insts {
      lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $item 1]
    }
    return $sorted
  }

  proc in_band {value band} {
    return [expr {$value >= [lindex $band 0] && $value <= [lindex $band 1]}]
  }

  # Line-store columns along the west and east edges, facing the core
  set core_cx [expr {([$core xMin] + [$core xMax]) / 2}]
  if {[llength $line_store] == 4} {
    set sorted [by_x $line_store]
    foreach {side facing edge_x} [list west east [$core xMin] east west [$core xMax]] column [list [lrange $sorted 0 1] [lrange $sorted 2 3]] {
      set boxes [lmap inst $column {$inst getBBox}]
      set outer 1
      foreach box $boxes {
        set x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        if {$x != $edge_x} {
          set outer 0
        }
      }
      set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      set wrong [lsearch -all -inline -not -exact [lmap inst $column {pin_edge $inst}] $facing]
      if {$wrong ne {}} {
        fail orientation "$side line-store column has pins on the [join $wrong { and }] edge, expected $facing"
      } elseif {!$outer || $low != [$core yMin] || $high != [$core yMax]} {
        fail orientation "$side line-store column does not span the $side edge of the core"
      } else {
        pass orientation [format "%s line-store column faces %s over %.2f um" $side $facing [um [expr {$high - $low}]]]
      }
    }
  }

  # History and coefficient block in the south centre: harmonic west, fundamental east
  if {[llength $history_block] == 4} {
    set sorted [by_x $history_block]
    set west [lrange $sorted 0 1]
    set east [lrange $sorted 2 3]
    set west_ux [tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]]
    set east_lx [tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]]
    set block_ly [tcl::mathfunc::min {*}[lmap inst $history_block {[$inst getBBox] yMin}]]
    set block_cx [expr {([[[lindex $west 0] getBBox] xMin] + [[[lindex $east 0] getBBox] xMax]) / 2}]
    set spine_width [um [expr {$east_lx - $west_ux}]]
    set facing 1
    foreach inst $west {
      if {[pin_edge $inst] ne "east" || ![string match [setting SRAM_HARMONIC_HISTORY] [$inst getName]] && ![string match [setting SRAM_HARMONIC_COEFFICIENTS] [$inst getName]]} {
        fail orientation "[$inst getName] in the west column is no harmonic macro with pins east ([pin_edge $inst])"
        set facing 0
      }
    }
    foreach inst $east {
      if {[pin_edge $inst] ne "west" || ![string match [setting SRAM_FUNDAMENTAL_HISTORY] [$inst getName]] && ![string match [setting SRAM_FUNDAMENTAL_COEFFICIENTS] [$inst getName]]} {
        fail orientation "[$inst getName] in the east column is no fundamental macro with pins west ([pin_edge $inst])"
        set facing 0
      }
    }
    if {![in_band $spine_width $spine]} {
      fail orientation [format "SRAM block spine is %.2f um, expected %s to %s" $spine_width {*}$spine]
    } elseif {$block_ly - [$core yMin] > $south_channel * $dbu || abs($block_cx - $core_cx) > 2.16 * $dbu} {
      fail orientation "SRAM block is not in the south centre of the core"
    } elseif {$facing} {
      pass orientation [format "SRAM block columns face across a %.2f um spine" $spine_width]
    }
  }
}

# Pin sides

proc port_edge {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
    }
  }
  return none
}
proc port_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $layers] ne $supply_pin_layer} {
      fail pins "supply pin $name is on [dict keys $layers], expected $supply_pin_layer"
    } else {
      pass pins "supply pin $name is on $supply_pin_layer"
    }
    continue
  }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  set edge [port_edge $bterm]
  set layer [port_layer $bterm]
  incr checked
  if {$expected eq ""} {
    fail pins "$name has no side in the floorplan"
    incr misplaced
  } elseif {$edge ne $expected} {
    fail pins "$name is on the $edge edge, expected $expected"
    incr misplaced
  } elseif {$layer eq "none" || [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fail pins "$name is on $layer, above $top_layer"
    incr misplaced
  }
}
if {!$misplaced} {
  pass pins "$checked signal pins on their edges"
}

if {$level eq "pcu_top"} {
  # Clock at the middle of the south edge
  set bterm [$block findBTerm clk]
  set box [$bterm getBBox]
  set offset [expr {abs([um [expr {[$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]}]] / 2)}]
  if {$offset <= $clock_offset} {
    pass pins [format "clk is %.3f um from the middle of the south edge" $offset]
  } else {
    fail pins [format "clk is %.3f um from the middle of the south edge, expected at most %.1f um" $offset $clock_offset]
  }

  # Capture bus at the height of the middle channel
  if {[dict size $slices] == 8} {
    set low [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {[[dict get $slices $index] getBBox] yMax}]]
    set high [tcl::mathfunc::min {*}[lmap index {4 5 6 7} {[[dict get $slices $index] getBBox] yMin}]]
    set capture 0
    set outside {}
    foreach bterm [$block getBTerms] {
      if {![string match cap_* [$bterm getName]]} continue
      incr capture
      set box [$bterm getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high} {
        lappend outside [$bterm getName]
      }
    }
    set text [format "between y = %.3f and %.3f um" [um $low] [um $high]]
    if {$capture != 2 * $capture_width} {
      fail pins "$capture capture-bus pins, expected $capture_width each way"
    } elseif {[llength $outside]} {
      fail pins "[llength $outside] capture-bus pins lie outside the middle channel $text, first [lindex $outside 0]"
    } else {
      pass pins "$capture capture-bus pins in the middle channel $text"
    }
  } else {
    fail pins "the capture bus is not placed against the middle channel without the eight slices"
  }
}

# Scan chains

proc buffer_like {master_name} {
  return [regexp {^(BUF|HB|INV)} $master_name]
}
proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Scan inputs and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[buffer_like $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[is_flop $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# Port or cell output that drives a pin, through buffers and inverters
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[buffer_like $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return "[$driver getName] ($master_name)"
    }
  }
  return ""
}

if {$level eq "pcu_slice"} {
  set configured [setting SCAN_CHAINS]
  if {$configured ne $chain_count} {
    fail scan "SCAN_CHAINS is '$configured', expected $chain_count"
  }
}
foreach direction {scan_in scan_out} {
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match "$direction\\\[*\\\]" [$bterm getName]]} {
      incr ports
    }
  }
  if {$ports != $chain_count} {
    fail scan "$ports $direction ports, expected $chain_count"
  }
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} continue
  dict set flops $inst 0
  if {![string match SDF* $master_name]} {
    incr plain
  }
}
if {$plain} {
  fail scan "$plain flops have no scan input"
}

# Chains through the level's own flops
set walked {}
set lengths {}
dict for {k clock} $chain_clocks {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail scan "chain $k: no scan_in\[$k\]"
    continue
  }
  set net [$bterm getNet]
  set members {}
  set domains {}
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1} {
      set inst [lindex $next 0 1]
      if {![dict exists $flops $inst] || [dict get $flops $inst]} {
        set end "loops back to [$inst getName]"
        break
      }
      dict set flops $inst [expr {$k + 1}]
      dict set domains [source_of [$inst findITerm CLK]] 1
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "stops at [$inst getName], whose QN is open"
      }
    } elseif {[llength $next] == 0 && [llength $ports] >= 1} {
      # The last flop may also drive a port of its own
      set reached [lmap item $ports {lindex $item 1}]
      set end "ends at [expr {"scan_out\[$k\]" in $reached ? "scan_out\[$k\]" : [join $reached { and }]}]"
    } elseif {[llength $next] == 0} {
      set end "stops after [llength $members] flops"
    } else {
      set end "forks into [llength $next] scan inputs after [llength $members] flops"
    }
  }
  set length [llength $members]
  set names [lmap inst $members {string map {\\[ [ \\] ]} [$inst getName]}]
  set last [lindex $names end]
  set synchronizer 0
  foreach pattern $chain_end_avoid {
    if {[string match $pattern $last]} {
      set synchronizer 1
    }
  }
  if {$end ne "ends at scan_out\[$k\]"} {
    fail scan "chain $k from scan_in\[$k\] $end"
  } elseif {[dict keys $domains] ne $clock} {
    fail scan "chain $k runs on clock sources [dict keys $domains], expected $clock"
  } elseif {$synchronizer} {
    fail scan "chain $k ends on $last, the first stage of a synchronizer"
  } else {
    pass scan "chain $k: scan_in\[$k\] -> $length flops on $clock -> scan_out\[$k\]"
  }
  dict set walked $k $names
  dict lappend lengths $clock $length
}

# Slice chains, each straight through from the top's pins to the slice's
if {$level eq "pcu_top"} {
  set failures_before $failures
  dict for {index slice} $slices {
    for {set k 0} {$k < $slice_chains} {incr k} {
      set chain [expr {$slice_chains * $index + $k}]
      set scan_in [$slice findITerm "scan_in\[$k\]"]
      set scan_out [$slice findITerm "scan_out\[$k\]"]
      set source [expr {$scan_in eq "NULL" ? "" : [source_of $scan_in]}]
      set loads [expr {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL" ? {} : [scan_loads [$scan_out getNet]]}]
      if {$source ne "scan_in\[$chain\]"} {
        fail scan "chain $chain: scan_in\[$k\] of slice $index comes from '$source', expected scan_in\[$chain\]"
      }
      if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
        fail scan "chain $chain: scan_out\[$k\] of slice $index reaches '[join $loads {, }]', expected scan_out\[$chain\] alone"
      }
    }
  }
  if {$failures == $failures_before && [dict size $slices] == 8} {
    pass scan "chains 0 to 63: scan_in\[8i + k\] -> slice i chain k -> scan_out\[8i + k\]"
  }
}

# The chain file that the scan shift simulation reads holds what was walked
set chain_file [setting SCAN_CHAIN_FILE]
if {![file isfile $chain_file]} {
  fail scan "SCAN_CHAIN_FILE '$chain_file' names no file"
} else {
  set recorded {}
  set file [open $chain_file]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] chain position name
    dict lappend recorded $chain $name
  }
  close $file
  set failures_before $failures
  if {[lsort -integer [dict keys $recorded]] ne [lsort -integer [dict keys $chain_clocks]]} {
    fail scan "[file tail $chain_file] holds chains [lsort -integer [dict keys $recorded]], expected [lsort -integer [dict keys $chain_clocks]]"
  }
  dict for {chain members} $walked {
    if {[dict exists $recorded $chain] && [dict get $recorded $chain] ne $members} {
      fail scan "chain $chain in [file tail $chain_file] differs from the database"
    }
  }
  if {$failures == $failures_before} {
    pass scan "[file tail $chain_file] lists chains [join [dict keys $walked] {, }] flop by flop as stitched"
  }
}

set unchained 0
dict for {inst chain} $flops {
  if {!$chain} {
    incr unchained
  }
}
if {$unchained} {
  fail scan "$unchained of [dict size $flops] flops are on no chain"
} else {
  pass scan "all [dict size $flops] flops are on a chain"
}
dict for {clock clock_lengths} $lengths {
  if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
    fail scan "chain lengths on $clock $clock_lengths differ by more than one"
  } else {
    pass scan "chain lengths on $clock $clock_lengths differ by one at most"
  }
}

# Every scan enable and clock-gate test enable hangs on scan_en
set stray 0
set enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name] && ![string match ICG* $master_name]} continue
  incr enables
  set source [source_of [$inst findITerm SE]]
  if {$source ne "scan_en"} {
    if {!$stray} {
      fail scan "[$inst getName] SE comes from '$source', not scan_en"
    }
    incr stray
  }
}
if {$stray} {
  fail scan "$stray of $enables SE pins are not on scan_en"
} else {
  pass scan "all $enables SE pins of scan flops and clock gates are on scan_en"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: all checks passed"
