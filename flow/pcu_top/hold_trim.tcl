# Hold buffers off setup paths that flat timing misses, on the routed top
#
# Flat timing counts each core input's budget from a later clock reference
# than the top's own constraints do (flow/pcu_top/flat_inputs.tcl). On the
# top rebuilt from an empty folder, its paths from env_ready still missed by
# 5.7 ps at SS after the flat swap round had made every cell on them SLVT;
# three of their cells are hold buffers on env_ready, with 16.8 ps of hold to
# spare at FF. Here, with the functional core inputs' budgets ECO_INPUT_SHIFT
# ps tighter (ECO_EDITS_TCL), a hold buffer on the worst setup path at SS is
# removed while that path is short of ECO_SETUP_MARGIN, one at a time and
# only where hold through it at FF keeps ECO_HOLD_MARGIN plus the buffer's own
# delay there. The nets that merge are routed among held ones
# (held_route.tcl); further attempts and the fresh-session routing check run
# in sessions of their own (eco.mk).

foreach var {ECO_VARS ECO_DB ECO_SDC ECO_SPEF ECO_OUT ECO_REPORT ECO_SETUP_MARGIN ECO_HOLD_MARGIN
    ECO_ROUTE_ITERATIONS ECO_EDITS_TCL ECO_TRIM_LIMIT} {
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
remove_fillers
source $::env(SET_RC_TCL)
# The estimator is set up for the merged nets, then the extraction read over it
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS_TCL)

proc figures {} {
  return [list [format %.1f [worst_slack -corner slow -max]] [format %.1f [worst_slack -corner fast -min]]]
}
set before [figures]

# The cells of the worst setup path at SS, with their delays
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

# Hold slack at FF through a cell's output, and that cell's delay on the path
proc hold_through {inst} {
  set ::trim_through [get_pins $inst/Y]
  set text [with_output_to_variable report {
    report_checks -path_delay min -corner fast -through $::trim_through -fields {} -digits 3
  }]
  set delay ""
  set slack ""
  foreach line [split $report \n] {
    if {[regexp "^\\s+(\[-0-9.\]+)\\s+\[-0-9.\]+ \[\\^v\] $inst/Y " $line -> delay]} {
      continue
    }
    if {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} break
  }
  return [list $slack $delay]
}

set removed {}
set routed [dict create]
set tried [dict create]
while {[llength $removed] < $::env(ECO_TRIM_LIMIT)} {
  lassign [worst_setup_path] slack cells
  if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN)} break
  set trimmed ""
  foreach {inst cell} $cells {
    if {[dict exists $tried $inst] || ![string match BUF* $cell] || ![regexp {(^|/)(hold\d+|eco_\S*hold\S*)$} $inst]} continue
    dict set tried $inst 1
    lassign [hold_through $inst] hold delay
    if {$hold eq "" || $delay eq "" || $hold - $delay < $::env(ECO_HOLD_MARGIN)} {
      utl::info FLW 940 "hold_trim: $inst kept, hold at FF $hold ps through it, its delay $delay ps"
      continue
    }
    # The resizer's remove_buffers refuses these (RSZ-0097), so the buffer
    # is taken out here: its loads join its input net, and it and its output net
    # are deleted. A buffer whose output net reaches a port stays.
    set db_inst [$block findInst $inst]
    set in_net [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      utl::info FLW 942 "hold_trim: $inst kept, its output drives a port"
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
    dict set routed [$in_net getName] 1
    est::estimate_parasitic_net [sta::find_net [$in_net getName]]
    utl::info FLW 941 "hold_trim: $inst ($cell) removed from a path $slack ps short at SS, hold at FF $hold ps through it, its delay $delay ps"
    lappend removed $inst
    set trimmed $inst
    break
  }
  if {$trimmed eq ""} break
}
# Only merged nets that still exist are routed
foreach name [dict keys $routed] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset routed $name
  }
}
set after [figures]

set channel [open $out/eco_route_nets.txt w]
foreach name [dict keys $routed] {
  puts $channel $name
}
close $channel

set channel [open $::env(ECO_REPORT) w]
puts $channel "func with the core inputs' budgets $::env(ECO_INPUT_SHIFT) ps tighter, SS and FF,\
  extraction for unchanged nets and placement estimates for the others"
puts $channel [format "%-34s %10s %10s" "" before after]
foreach name [list "setup worst slack at slow (ps)" "hold worst slack at fast (ps)"] value $before result $after {
  puts $channel [format "%-34s %10s %10s" $name $value $result]
}
puts $channel "hold buffers removed [llength $removed]: $removed"
puts $channel "nets routed [dict size $routed]"
close $channel
puts [exec cat $::env(ECO_REPORT)]

if {![llength $removed]} {
  puts "ERROR: no hold buffer could be removed"
  exit 1
}

source $::env(FASTROUTE_TCL)
global_route -allow_congestion
set violations [held_route::route $routed $out/eco_route_drc.rpt $::env(ECO_ROUTE_ITERATIONS)]
write_sdc -no_timestamp $out/5_route.sdc
if {$violations > 0} {
  write_db $out/5_route_attempt.odb
  set channel [open $out/eco_route_mend.txt w]
  foreach name [held_route::marker_nets $out/eco_route_drc.rpt] {
    puts $channel $name
  }
  close $channel
  puts "hold_trim: $violations violations are left, their nets are routed again in the next attempt"
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/5_route.odb
