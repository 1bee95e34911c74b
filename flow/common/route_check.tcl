# Routing check around the nets that an ECO routed, in a session of its own
#
# The router and its checker keep their first view of the database for the
# whole session, and in an ECO's session that view holds every untouched net
# as special metal, against whose corners they report no spacing. Here the
# written database is read afresh, as sign-off reads it, and the nets of each
# marker that names a routed net are listed.

foreach var {CHECK_DB CHECK_NETS CHECK_REPORT CHECK_NAMED} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "ERROR: $var is not set"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]

set channel [open $::env(CHECK_NETS)]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $channel
if {![dict size $routed]} {
  puts "ERROR: $::env(CHECK_NETS) names no net"
  exit 1
}

# Box of each routed net's wire and pins, widened by the margin
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set boxes {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: no net $name in $::env(CHECK_DB)"
    exit 1
  }
  set box {}
  set shapes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend shapes [$term getBBox]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        lappend shapes [$shape cget -shape]
      }
    }
  }
  foreach item $shapes {
    set corners [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      lassign $box x1 y1 x2 y2
      lassign $corners u1 v1 u2 v2
      set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
    }
  }
  if {$box eq ""} continue
  lassign $box x1 y1 x2 y2
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Overlapping boxes are merged until none overlap, so that each area is
# checked once
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set joined 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] u1 v1 u2 v2
      if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        lset result $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

set area 0.0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
}
utl::info FLW 970 "route check: [dict size $routed] routed nets in [llength $boxes] boxes, [format %.0f $area] um2"

set text ""
set index 0
foreach box $boxes {
  set file [file rootname $::env(CHECK_REPORT)]_[incr index].rpt
  drt::check_drc -box $box -output_file $file
  set channel [open $file]
  append text [read $channel]
  close $channel
  file delete $file
}
set channel [open $::env(CHECK_REPORT) w]
puts -nonewline $channel $text
close $channel

# Signal nets of the markers that name a routed net. Between two nets of one
# attempt the router reports what it finds, but a net routed in an earlier
# attempt is held metal to the next, so both nets are listed.
set named {}
set markers 0
set touching {}
set unconfirmed 0
set recheck [expr {[info exists ::env(CHECK_RECHECK)] && $::env(CHECK_RECHECK) ne ""
  ? round($::env(CHECK_RECHECK) * $dbu) : 0}]
foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  incr markers
  set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  set touches 0
  foreach name $nets {
    if {[dict exists $routed $name]} {
      set touches 1
    }
  }
  if {!$touches} continue
  # With CHECK_RECHECK (um), a marker counts only if a check of a box of that
  # half-width centred on it finds it again: a check reports false markers at
  # the edges of its tiles
  if {$recheck > 0} {
    set cx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set cy [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set file [file rootname $::env(CHECK_REPORT)]_recheck.rpt
    drt::check_drc -box [list [expr {$cx - $recheck}] [expr {$cy - $recheck}] [expr {$cx + $recheck}] [expr {$cy + $recheck}]] \
      -output_file $file
    set channel [open $file]
    set again [read $channel]
    close $channel
    file delete $file
    set found 0
    foreach {- u1 v1 u2 v2} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $again] {
      if {$u1 <= $x2 + 0.001 && $x1 <= $u2 + 0.001 && $v1 <= $y2 + 0.001 && $y1 <= $v2 + 0.001} {
        set found 1
      }
    }
    if {!$found} {
      incr unconfirmed
      continue
    }
  }
  lappend touching [list $x1 $y1 $x2 $y2]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set named $name 1
    }
  }
}
if {$markers != [regexp -all {violation type:} $text]} {
  puts "ERROR: $markers of [regexp -all {violation type:} $text] markers in $::env(CHECK_REPORT) were read"
  exit 1
}

# Nets with metal within CHECK_NEAR um of those markers go too, so that the
# next attempt routes them together and sees their corners, which it does not
# on held metal. With CHECK_PREVIOUS, a file of the nets that the attempt
# routed, they go only when the markers name those same nets again, since an
# attempt that routes the same nets among the same held metal repeats its
# route exactly.
set near [expr {[info exists ::env(CHECK_NEAR)] ? round($::env(CHECK_NEAR) * $dbu) : 0}]
if {$near > 0 && [info exists ::env(CHECK_PREVIOUS)] && $::env(CHECK_PREVIOUS) ne ""} {
  set previous {}
  if {[file exists $::env(CHECK_PREVIOUS)]} {
    set channel [open $::env(CHECK_PREVIOUS)]
    set previous [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
  }
  if {$previous ne [lsort -unique [dict keys $named]]} {
    set near 0
  } else {
    utl::info FLW 974 "route check: the markers name the [llength $previous] nets of the last attempt again"
  }
}
if {$near > 0 && [llength $touching]} {
  set tile [expr {5 * $dbu}]
  set marked {}
  foreach corners $touching {
    lassign $corners x1 y1 x2 y2
    set box [list [expr {round($x1 * $dbu) - $near}] [expr {round($y1 * $dbu) - $near}] \
      [expr {round($x2 * $dbu) + $near}] [expr {round($y2 * $dbu) + $near}]]
    lassign $box u1 v1 u2 v2
    for {set tx [expr {$u1 / $tile}]} {$tx <= $u2 / $tile} {incr tx} {
      for {set ty [expr {$v1 / $tile}]} {$ty <= $v2 / $tile} {incr ty} {
        dict lappend marked $tx,$ty $box
      }
    }
  }
  set neighbours 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $named [$net getName]]} continue
    $paths begin [$net getWire]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        set u1 [$item xMin]
        set v1 [$item yMin]
        set u2 [$item xMax]
        set v2 [$item yMax]
        for {set tx [expr {$u1 / $tile}]} {!$hit && $tx <= $u2 / $tile} {incr tx} {
          for {set ty [expr {$v1 / $tile}]} {!$hit && $ty <= $v2 / $tile} {incr ty} {
            if {![dict exists $marked $tx,$ty]} continue
            foreach box [dict get $marked $tx,$ty] {
              lassign $box x1 y1 x2 y2
              if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set named [$net getName] 1
      incr neighbours
    }
  }
  utl::info FLW 972 "route check: $neighbours more nets with metal within $::env(CHECK_NEAR) um of those markers"
}

set channel [open $::env(CHECK_NAMED) w]
foreach name [dict keys $named] {
  puts $channel $name
}
close $channel
if {$recheck > 0} {
  utl::info FLW 973 "route check: $unconfirmed markers on routed nets not found again by a check centred on them"
}
utl::info FLW 971 "route check: $markers markers, [llength $touching] of them on routed nets, [dict size $named] nets listed"
