# CI checks on a placed block: constraints in one mode, and with CI_LAYOUT=1
# also placement legality and the supply network.
#
# Environment: CI_DB (placed .odb), CI_VARS (the flow's vars.tcl from make
# vars), CI_SDC (constraints), CI_MODE (the SIGNOFF_MODE to read them in),
# CI_SETUP (0 or 1, run check_setup), CI_LAYOUT (0, 1, or grid for the
# supply grid alone); optional CI_CUT_FROM (port patterns whose paths the mode
# cuts by a false path) and CI_GRID_PART (I/N: the grid check takes the
# supply nets whose place in the sorted list of supply nets is I modulo N, so
# that N sessions side by side check every supply net once; default 0/1, all
# of them). Exits 1 on any failure, also where a part holds no supply net.

foreach var {CI_DB CI_VARS CI_SDC CI_MODE CI_SETUP CI_LAYOUT} {
  if {![info exists ::env($var)]} {
    puts "FAIL setup: $var is not set"
    exit 1
  }
}
set db_file $::env(CI_DB)
set sdc_file $::env(CI_SDC)
set mode $::env(CI_MODE)
set layout $::env(CI_LAYOUT)
if {$layout ni {0 1 grid}} {
  puts "FAIL setup: CI_LAYOUT is $layout, not 0, 1 or grid"
  exit 1
}
set grid_part [expr {[info exists ::env(CI_GRID_PART)] ? $::env(CI_GRID_PART) : "0/1"}]
if {![regexp {^(\d+)/(\d+)$} $grid_part -> grid_index grid_count] || $grid_count < 1 || $grid_index >= $grid_count} {
  puts "FAIL setup: CI_GRID_PART is $grid_part, not I/N with I below N"
  exit 1
}
source $::env(CI_VARS)

set failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL $check: $message"
}

# Libraries at every corner, then the design
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $db_file

# Constraints: any warning while reading, such as a name that matches
# nothing, fails, and so does any finding of check_setup.
set ::env(SIGNOFF_MODE) $mode
# with_output_to_variable runs its body at global level and keeps no error.
with_output_to_variable sdc_log {
  if {[catch {source $::sdc_file} error]} {
    puts "ERROR reading $::sdc_file stopped: $error"
  }
}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail sdc "$mode: $line"
  }
}
# The port that a pin's net comes from through buffers alone, or nothing
proc buffered_port {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 32 && [llength $net]} {incr depth} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return ""
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/A]]
  }
  return ""
}

# An endpoint that only a false path from a CI_CUT_FROM port leaves
# unconstrained is expected, and any other finding fails
if {$::env(CI_SETUP)} {
  set cut_from [expr {[info exists ::env(CI_CUT_FROM)] ? $::env(CI_CUT_FROM) : {}}]
  with_output_to_variable setup_log { check_setup -verbose }
  set cut 0
  foreach line [split $setup_log \n] {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[llength $cut_from] && [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $text]} {
      continue
    }
    set port [buffered_port $text]
    set expected 0
    foreach pattern $cut_from {
      if {$port ne "" && [string match $pattern $port]} {
        set expected 1
      }
    }
    if {$expected} {
      incr cut
    } else {
      fail constrained "$mode: $line"
    }
  }
  if {$cut} {
    puts "NOTE constrained: $mode: $cut endpoints are left unconstrained by the false path from $cut_from"
  }
}
if {!$failures} {
  puts "PASS sdc: $mode constraints read cleanly[expr {$::env(CI_SETUP) ? " and check_setup is clean" : ""}]"
}

if {$layout == 1} {
  # Placement, macros included
  if {[catch {check_placement -verbose} error]} {
    fail placement $error
  } else {
    puts "PASS placement: check_placement is clean"
  }

  # Supply pins
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {!$open} {
          fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail supply "$open supply pins in all are on no net"
  }
}

if {$layout ne "0"} {
  # Supply grid: this session's part of the sorted supply nets
  set supplies {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
    }
  }
  set part {}
  set position 0
  foreach name [lsort $supplies] {
    if {$position % $grid_count == $grid_index} {
      lappend part $name
    }
    incr position
  }
  if {![llength $part]} {
    fail supply "grid part $grid_part holds none of the [llength $supplies] supply nets"
  }
  foreach ::supply_net $part {
    with_output_to_variable grid_log {
      if {[catch {check_power_grid -net $::supply_net} error]} {
        puts "ERROR $error"
      }
    }
    if {[regexp {ERROR} $grid_log]} {
      set unconnected [regexp -all {Unconnected} $grid_log]
      fail supply "$::supply_net fails check_power_grid, $unconnected unconnected shapes or instances"
    } else {
      puts "PASS supply: $::supply_net passes check_power_grid (grid part $grid_part of [llength $supplies] supply nets)"
    }
  }
}

if {$failures} {
  puts "ci_checks: $failures failures in mode $mode"
  exit 1
}
puts "ci_checks: mode $mode passed"
