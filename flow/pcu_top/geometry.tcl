# Top floorplan geometry, derived from the slice abstract

# Slices stand in two rows of four. Vertical channels and the west and east
# strips are 12 um wide, horizontal channels and the south and north strips
# 10 um high, so the die is (4 S + 60) x (2 S + 30).
namespace eval pcu_top {
  variable columns 4
  variable rows 2
  variable vertical_channel 12.0
  variable horizontal_channel 10.0
  # Slice origins are rounded to the M5 pitch in x, so that the slice pins sit
  # on the top's M5 tracks, and to the row height in y.
  variable x_grid 0.048
  variable y_grid 0.27
}

proc pcu_top::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc pcu_top::slice_master {} {
  set master [[ord::get_db] findMaster pcu_slice]
  if {$master eq "NULL"} {
    error "pcu_top: no LEF master pcu_slice is loaded"
  }
  return $master
}

# Slice width and height in um
proc pcu_top::slice_size {} {
  set master [slice_master]
  set dbu [dbu]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc pcu_top::die_size {} {
  variable columns
  variable rows
  variable vertical_channel
  variable horizontal_channel
  lassign [slice_size] width height
  return [list [expr {$columns * $width + ($columns + 1) * $vertical_channel}] \
              [expr {$rows * $height + ($rows + 1) * $horizontal_channel}]]
}

proc pcu_top::snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Lower-left corner of the slice in column and row, in um
proc pcu_top::slice_origin {column row} {
  variable vertical_channel
  variable horizontal_channel
  variable x_grid
  variable y_grid
  lassign [slice_size] width height
  set x [expr {$vertical_channel + $column * ($width + $vertical_channel)}]
  set y [expr {$horizontal_channel + $row * ($height + $horizontal_channel)}]
  return [list [snap $x $x_grid] [snap $y $y_grid]]
}

# Slice i sits in column i % 4 of row i / 4
proc pcu_top::slice_instance {index} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcu_slice"} continue
    # Verilog escapes in the name are dropped before the match
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq "g_slice\[$index\].u_slice" || $name eq "g_slice\[$index\]/u_slice"} {
      return $inst
    }
  }
  error "pcu_top: no instance of pcu_slice for slice $index"
}

# Free bands between and around the slices, as {x1 y1 x2 y2} in um
proc pcu_top::horizontal_band {name} {
  lassign [die_size] die_width die_height
  lassign [slice_size] width height
  lassign [slice_origin 0 0] _ south_y
  lassign [slice_origin 0 1] _ north_y
  switch $name {
    south { return [list 0 0 $die_width $south_y] }
    middle { return [list 0 [expr {$south_y + $height}] $die_width $north_y] }
    north { return [list 0 [expr {$north_y + $height}] $die_width $die_height] }
  }
  error "pcu_top: no horizontal band $name"
}

# The vertical channel east of slice column, over the full die height
proc pcu_top::vertical_band {column} {
  lassign [die_size] die_width die_height
  lassign [slice_size] width height
  lassign [slice_origin $column 0] west_x
  lassign [slice_origin [expr {$column + 1}] 0] east_x
  return [list [expr {$west_x + $width}] 0 $east_x $die_height]
}

# Slice outlines grown by the row halo, as {x1 y1 x2 y2} in DBU
proc pcu_top::slice_keepouts {} {
  set block [ord::get_db_block]
  set dbu [dbu]
  set halo_x [expr {round($::env(TOP_ROW_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(TOP_ROW_HALO_Y) * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  return $keepouts
}

# Move a cell that overlaps a keep-out just past its nearest edge, west,
# east, south or north. Returns 1 if the cell moved.
proc pcu_top::move_off_slices {inst keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set best {}
    foreach spot [list \
        [list [expr {$x1 - $width}] [$box yMin]] \
        [list $x2 [$box yMin]] \
        [list [$box xMin] [expr {$y1 - $height}]] \
        [list [$box xMin] $y2]] {
      lassign $spot x y
      if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} continue
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    $inst setLocation $x $y
    return 1
  }
  return 0
}

# Repair puts buffers where the Steiner points of long nets fall, often over a
# slice, and the rows there are cut. Each such cell moves just past the
# nearest slice edge and its row halo, so that legalization finds a row close by.
proc pcu_top::clear_slices {} {
  set keepouts [slice_keepouts]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
    incr moved [move_off_slices $inst $keepouts]
  }
  utl::info FLW 931 "pcu_top: moved $moved cells off the slices"
}

# The legalizer keeps every cell outside a group out of a region, buffers
# included, so the regions are dropped once global placement has used them.
proc pcu_top::release_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  utl::info FLW 932 "pcu_top: released $count placement regions"
}
