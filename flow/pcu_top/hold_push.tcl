# Hold delay pushed from shared input stems to the short branches, on the routed top
#
# Hold repair puts its buffers where one cell serves every short endpoint,
# which for a core input is the stem next to the port. On the top laid out
# from commit 85a168a, four hold buffers sit in series on env_ready's stem
# before the gather's load-enable OR and three on bf_valid's before the
# sequencer's framing logic, some 70 ps at SS on paths that flat timing,
# with its later clock reference (flow/pcu_top/flat_inputs.tcl), finds short,
# while the endpoints that need that delay for hold are a few registers next
# to the port (release_slots, env_valid, env_pair[0] and the like).
#
# Here, with the functional core inputs' budgets ECO_INPUT_SHIFT ps tighter
# and their minimum ECO_INPUT_HOLD_SHIFT ps earlier, as flat timing counts
# them at SS and FF (ECO_EDITS_TCL), the hold buffers on the worst setup path
# at SS are taken out, one at a time, while that path is short of
# ECO_SETUP_MARGIN, at most ECO_PUSH_LIMIT of them. Then every endpoint short of ECO_HOLD_MARGIN at FF
# gets a hold cell (ECO_HOLD_CELL) at its own pin where setup to it at SS
# keeps ECO_SETUP_GUARD ps, in up to ECO_PUSH_ROUNDS rounds, so that a branch
# that needs two cells gets them. An endpoint short of hold where setup cannot
# spare a cell fails the stage. The new cells are legalized with every other
# cell locked, and the changed nets are routed among held ones
# (held_route.tcl); further attempts and the fresh-session routing check run
# in sessions of their own (eco.mk).

foreach var {ECO_VARS ECO_DB ECO_SDC ECO_SPEF ECO_OUT ECO_REPORT ECO_SETUP_MARGIN ECO_HOLD_MARGIN
    ECO_HOLD_CELL ECO_SETUP_GUARD ECO_ROUTE_ITERATIONS ECO_EDITS_TCL ECO_PUSH_LIMIT ECO_PUSH_ROUNDS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "ERROR: $var is not set"
    exit 1
  }
}
source $::env(ECO_VARS)
source [file join [file dirname [info script]] .. common held_route.tcl]
set out $::env(ECO_OUT)
file mkdir $out [file dirname $::env(ECO_REPORT)]

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
source $::env(SET_RC_TCL)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_EDITS_TCL)

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

proc figures {} {
  return [list \
    [format %.1f [worst_slack -corner slow -max]] \
    [format %.1f [total_negative_slack -corner slow -max]] \
    [format %.1f [worst_slack -corner fast -min]] \
    [format %.1f [total_negative_slack -corner fast -min]]]
}
set before [figures]

# The cells of the worst setup path at SS, with their slack
proc worst_setup_path {} {
  set text [with_output_to_variable report {
    report_checks -path_delay max -corner slow -group_path_count 1 -sort_by_slack -fields {} -digits 3
  }]
  set cells {}
  set slack ""
  foreach line [split $report \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/Y \((\S+)\)$} $line -> inst cell]} {
      lappend cells $inst $cell
    }
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} break
  }
  return [list $slack $cells]
}

# Setup slack at SS to one pin, "" where no path is timed
proc setup_to {pin} {
  set ::push_to $pin
  set text [with_output_to_variable report {
    report_checks -path_delay max -corner slow -to $::push_to -fields {} -digits 3
  }]
  if {[regexp {([-0-9.]+)\s+slack} $report -> slack]} {
    return $slack
  }
  return ""
}

# Stem hold buffers out: the buffer's loads join its input net, and the
# buffer and its output net are deleted. A buffer whose output net reaches a
# port stays.
set removed {}
set tried [dict create]
set merged [dict create]
while {[llength $removed] < $::env(ECO_PUSH_LIMIT)} {
  lassign [worst_setup_path] slack cells
  if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN)} break
  set taken ""
  foreach {inst cell} $cells {
    if {[dict exists $tried $inst] || ![string match BUF* $cell] || ![regexp {(^|/)(hold\d+|eco_\S*hold\S*)$} $inst]} continue
    dict set tried $inst 1
    set db_inst [$block findInst $inst]
    set in_net [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      utl::info FLW 990 "hold_push: $inst kept, its output drives a port"
      continue
    }
    foreach net [list $in_net $out_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set loads {}
    foreach term [$out_net getITerms] {
      if {[$term getInst] ne $db_inst} {
        lappend loads $term
      }
    }
    foreach term $loads {
      $term disconnect
      $term connect $in_net
    }
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $out_net
    if {[$block findInst $inst] ne "NULL"} {
      puts "ERROR: $inst is still in the design"
      exit 1
    }
    dict set merged [$in_net getName] 1
    utl::info FLW 991 "hold_push: $inst ($cell) removed from a path $slack ps short at SS"
    lappend removed $inst
    set taken $inst
    break
  }
  if {$taken eq ""} break
}
set after_removal [figures]

# Hold cells at the pins of the endpoints that are short at FF
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
if {$hold_cell eq ""} {
  puts "ERROR: no cell $::env(ECO_HOLD_CELL)"
  exit 1
}
set hold_added 0
set hold_failed {}
for {set round 1} {$round <= $::env(ECO_PUSH_ROUNDS)} {incr round} {
  set text [with_output_to_variable report {
    report_checks -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN) -format end -digits 3
  }]
  set added 0
  set hold_failed {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "ERROR: hold endpoint $name is not a pin"
      exit 1
    }
    set setup [setup_to $pin]
    if {$setup eq "" || $setup < $::env(ECO_SETUP_GUARD)} {
      lappend hold_failed "$name (hold $slack ps, setup $setup ps)"
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set box [$term getBBox]
    set index [incr hold_added]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
      -buffer_name eco_push_hold_$index -net_name eco_push_hold_net_$index
    utl::info FLW 992 "hold_push: round $round, hold cell at $name (hold $slack ps, setup $setup ps at SS)"
    incr added
  }
  if {!$added} break
}
set hold_left [worst_slack -corner fast -min]
if {$hold_left < 0} {
  lappend hold_failed "hold at FF still [format %.1f $hold_left] ps after $::env(ECO_PUSH_ROUNDS) rounds"
}

# New cells are legalized around the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The merged nets and the new cells' nets are routed
set routed $merged
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
  }
}
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset routed $name
  }
}
set channel [open $out/eco_route_nets.txt w]
foreach name [dict keys $routed] {
  puts $channel $name
}
close $channel

source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
foreach name [dict keys $routed] {
  est::estimate_parasitic_net [sta::find_net $name]
}
set after [figures]

set channel [open $::env(ECO_REPORT) w]
puts $channel "func with the core inputs' budgets $::env(ECO_INPUT_SHIFT) ps tighter for setup and\
  $::env(ECO_INPUT_HOLD_SHIFT) ps earlier for hold, SS and FF,\
  extraction for unchanged nets and placement estimates for the others"
puts $channel [format "%-34s %10s %10s %10s" "" before "stems out" after]
foreach name [list "setup worst slack at slow (ps)" "setup total negative slack" \
    "hold worst slack at fast (ps)" "hold total negative slack"] value $before middle $after_removal result $after {
  puts $channel [format "%-34s %10s %10s %10s" $name $value $middle $result]
}
puts $channel "hold buffers removed [llength $removed]: $removed"
puts $channel "hold cells added $hold_added"
puts $channel "nets routed [dict size $routed]"
close $channel
puts [exec cat $::env(ECO_REPORT)]

if {![llength $removed]} {
  puts "ERROR: no hold buffer lay on the short setup paths"
  exit 1
}
if {[llength $hold_failed]} {
  puts "ERROR: hold endpoints short where setup cannot spare a cell: [join $hold_failed {, }]"
  exit 1
}

set violations [held_route::route $routed $out/eco_route_drc.rpt $::env(ECO_ROUTE_ITERATIONS)]
write_sdc -no_timestamp $out/5_route.sdc
if {$violations > 0} {
  write_db $out/5_route_attempt.odb
  set channel [open $out/eco_route_mend.txt w]
  foreach name [held_route::marker_nets $out/eco_route_drc.rpt] {
    puts $channel $name
  }
  close $channel
  puts "hold_push: $violations violations are left, their nets are routed again in the next attempt"
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/5_route.odb
