# Flat timing of pcu_top with every slice copy as its own netlist and parasitics

set out $::env(FLAT_OUT)
set corners {SS FF}
set modes {func shift}

# Sessions
#
# Started without FLAT_CORNER, the script runs itself once for each corner and
# mode, each in a fresh sta. Corners loaded together in one session get mixed
# on generated clocks, and the SDC's arrival helper refuses a second mode.
if {![info exists ::env(FLAT_CORNER)]} {
  set rows {}
  set notes {}
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set run $out/${corner}_$mode
      file delete -force $run
      file mkdir $run
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      catch {exec sta -no_init -exit -threads $::env(FLAT_THREADS) [info script] >& $run/sta.log}
      set channel [open $run/sta.log]
      foreach line [split [read $channel] \n] {
        if {[string match "FLAT-TIMING *" $line]} {
          puts $line
        }
        if {[string match "FLAT-TIMING NOTE *" $line]} {
          lappend notes [string range $line 17 end]
        }
      }
      close $channel
      if {[file exists $run/result.txt]} {
        set channel [open $run/result.txt]
        set row [string trimright [read $channel]]
        close $channel
      } else {
        set row [format "%-6s %-5s  session ended without a result, see %s" $corner $mode $run/sta.log]
        puts "FLAT-TIMING FAIL $corner $mode: session ended without a result, see $run/sta.log"
      }
      if {![string match "* met" $row]} {
        incr failed
      }
      lappend rows $row
    }
  }

  set summary [open $out/summary.txt w]
  puts $summary "Flat timing of pcu_top, slack in ps"
  puts $summary "top:   $::env(FLAT_TOP_DIR)"
  puts $summary "slice: $::env(FLAT_SLICE_DIR)"
  puts $summary ""
  puts $summary [format "%-6s %-5s %9s %12s %9s %9s %12s %9s  %s" \
    corner mode "setup WNS" "setup TNS" violating "hold WNS" "hold TNS" violating result]
  foreach row $rows {
    puts $summary $row
  }
  puts $summary ""
  foreach note $notes {
    puts $summary $note
  }
  puts $summary "Worst paths: $out/CORNER_MODE/setup_paths.rpt and hold_paths.rpt"
  close $summary
  puts ""
  puts [exec cat $out/summary.txt]
  puts ""

  if {$failed} {
    puts "FLAT-TIMING FAIL $failed of [llength $rows] corner and mode runs failed, see $out/summary.txt"
    exit 1
  }
  puts "FLAT-TIMING PASS"
  exit 0
}

# One corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set run $out/${corner}_$mode
file mkdir $run

proc fail {reason} {
  set result [open $::run/result.txt w]
  puts $result [format "%-6s %-5s  %s" $::corner $::mode $reason]
  close $result
  puts "FLAT-TIMING FAIL $::corner $::mode: $reason"
  exit 1
}

# Inputs
set top_netlist $::env(FLAT_TOP_DIR)/layout/final.v
set slice_netlist $::env(FLAT_SLICE_DIR)/layout/final.v
set top_spef $::env(FLAT_TOP_DIR)/parasitics/$corner.spef
set slice_spef $::env(FLAT_SLICE_DIR)/parasitics/$corner.spef
set library $::env(FLAT_PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    lappend libraries $library/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library/fakeram_256x128.lib $library/fakeram7_64x256.lib
foreach file [concat $top_netlist $slice_netlist $top_spef $slice_spef $libraries] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Libraries of the corner
#
# The slice is linked from its netlist, so its own Liberty view is never read.
#
# In shift, scan_en holds the SE pin of every clock gate at 1. The kit's ICG
# puts a condition on its falling clock arc that OpenSTA then takes to disable
# the default arc as well, so no rising edge reaches a gated register. We read
# a copy of each sequential library without that condition.
file mkdir $run/liberty
set mended {}
foreach lib $libraries {
  if {[string match "*_SEQ_*" [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
      fail "no clock gate arc to mend in $lib"
    }
    set lib $run/liberty/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  lappend mended $lib
}
suppress_msg 1212
foreach lib $mended {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}

# Netlists
if {[catch {read_verilog $top_netlist; read_verilog $slice_netlist} message]} {
  fail "cannot read a netlist: $message"
}
if {![link_design -no_black_boxes pcu_top]} {
  fail "pcu_top does not link, a cell or module has no definition (see $run/sta.log)"
}

# Slice copies, as the top netlist names them
set slices [get_cells -quiet -filter "ref_name == pcu_slice" *]
if {![llength $slices]} {
  fail "the top netlist holds no instance of pcu_slice"
}
foreach slice $slices {
  if {[$slice is_leaf]} {
    fail "[get_full_name $slice] is a leaf cell, not the slice netlist"
  }
}
puts "slice copies: [llength $slices]"

# Parasitics
#
# The top's file is read first and only once. Each slice file then adds its
# port nets to the top nets that reach them, and a later read of the top's file
# would drop those parts again. The network keeps '/' as its divider whatever
# the file's divider is, since OpenSTA finds a netlist name that holds a '/'
# that way only.
if {[catch {read_spef $top_spef} message]} {
  fail "cannot read $top_spef: $message"
}
foreach slice $slices {
  if {[catch {read_spef -path [get_full_name $slice] $slice_spef} message]} {
    fail "cannot read $slice_spef for [get_full_name $slice]: $message"
  }
}

# Annotation
#
# The names come in a second report, since listing the loads of many partly
# annotated nets takes minutes. A driver that reaches no load needs no
# parasitics (unused macro outputs, tie cells left unconnected), so only
# loaded nets count.
set annotation_limit $::env(FLAT_UNANNOTATED_LIMIT)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\..*Found (\d+) partially unannotated drivers\.} \
      $annotation -> unannotated_count partial_count]} {
  fail "cannot parse report_parasitic_annotation"
}
puts "drivers without parasitics: $unannotated_count"
puts "drivers with loads missing from their parasitics: $partial_count"
if {$partial_count > $annotation_limit} {
  fail "$partial_count nets lack parasitics in part, limit $annotation_limit"
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} \
      $annotation -> unannotated_list partial_list]} {
  fail "cannot parse report_parasitic_annotation -report_unannotated"
}
set unannotated {}
foreach name [split [string trim $unannotated_list] \n] {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "cannot find the unannotated driver $name"
  }
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend unannotated $name
      break
    }
  }
  $connected finish
}
puts "loaded drivers without parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  puts " $name"
}
puts -nonewline $partial_list
set missing [expr {[llength $unannotated] + $partial_count}]
if {$missing > $annotation_limit} {
  fail "$missing loaded nets lack parasitics in whole or in part, limit $annotation_limit"
}

# Constraints
#
# The layout has its clock trees, so the SDC's port budgets count from
# propagated latencies.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sdc $::env(FLAT_SDC)
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# The register from which the port budgets count, with its arrival, for the
# record: the top's own ECO sessions log theirs (flow/pcu_top/flat_inputs.tcl)
source [file join [file dirname [info script]] .. flow common clock_reference.tcl]
if {[catch {clock_reference_note clk} note]} {
  fail "cannot name the clock reference of clk: $note"
}
puts $note

# The top's constraints know no SRAM. The macros have a typical view only, so
# they get twice the cells' derate, as in the slice's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every register clocked and every input given a delay
with_output_to_variable unchecked { check_setup -verbose -no_clock -no_input_delay }
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  fail "check_setup finds unclocked registers or inputs without a delay (see $run/sta.log)"
}

# Unconstrained endpoints
#
# The only endpoints allowed to stay unconstrained are those that a false path
# from the FLAT_CUT_FROM ports empties (in func, the SI pin of the first flop of
# every scan chain, in the slices and in the top). Each one is traced back
# through combinational cells and the slice boundary to its start points, which
# must all be such ports, and those ports must start no timed path although
# they have their input delays.
proc start_points {endpoint} {
  set starts {}
  set visited {}
  set pending [list [sta::find_pin $endpoint]]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver ""
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {([$other is_top_level_port] && [get_property $other direction] eq "input")
          || ([$other is_leaf] && [$other is_driver])} {
        set driver $other
      }
    }
    $connected finish
    if {$driver eq ""} {
      lappend starts "undriven [get_full_name $pin]"
      continue
    }
    set name [get_full_name $driver]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    if {[$driver is_top_level_port]} {
      lappend starts $name
      continue
    }

    # A register, latch, macro or tie cell starts paths of its own
    set instance [$driver instance]
    set output [get_property $driver lib_pin_name]
    set inputs {}
    foreach arcs [[$instance liberty_cell] timing_arc_sets] {
      if {[$arcs role] eq "combinational" && [get_name [$arcs to]] eq $output} {
        lappend inputs [get_name [$arcs from]]
      }
    }
    if {![llength $inputs]} {
      lappend starts $name
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set input [$pins next]
      if {[$input port_name] in $inputs} {
        lappend pending $input
      }
    }
    $pins finish
  }
  return [lsort -unique $starts]
}

set cut_from ""
set cut_ports {}
if {[info exists ::env(FLAT_CUT_FROM)] && $::env(FLAT_CUT_FROM) ne ""} {
  set cut_from $::env(FLAT_CUT_FROM)
  set cut_ports [lmap port [get_ports -quiet $cut_from] { get_full_name $port }]
  if {![llength $cut_ports]} {
    fail "FLAT_CUT_FROM '$cut_from' matches no port"
  }
}

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set accepted {}
set rejected {}
set reached {}
foreach line [split $unconstrained \n] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $endpoint]} {
    continue
  }
  if {[sta::find_pin $endpoint] eq "NULL"} {
    fail "cannot find the unconstrained endpoint $endpoint"
  }
  set starts [start_points $endpoint]
  set outside {}
  foreach start $starts {
    if {$start ni $cut_ports} {
      lappend outside $start
    }
  }
  if {[llength $starts] && ![llength $outside]} {
    lappend accepted [list $endpoint $starts]
    lappend reached {*}$starts
  } else {
    lappend rejected [list $endpoint $starts]
  }
}

set listing [open $run/cut_endpoints.txt w]
foreach row $accepted {
  puts $listing "[lindex $row 0]  from [join [lindex $row 1] { }]"
}
close $listing
puts "endpoints left unconstrained by the cut from '$cut_from': [llength $accepted]"
foreach row $accepted {
  puts " [lindex $row 0]  from [join [lindex $row 1] { }]"
}
if {[llength $rejected]} {
  puts "unconstrained endpoints with other start points: [llength $rejected]"
  foreach row [lrange $rejected 0 49] {
    puts " [lindex $row 0]  from [join [lrange [lindex $row 1] 0 9] { }]"
  }
  fail "[llength $rejected] unconstrained endpoints start elsewhere than '$cut_from' (see $run/sta.log)"
}
set reached [lsort -unique $reached]
if {[llength $reached] && [llength [find_timing_paths -from [get_ports $reached] -path_delay min_max]]} {
  fail "a port of '$cut_from' that leaves endpoints unconstrained still starts timed paths, so no exception cuts it"
}
if {[llength $accepted]} {
  puts "FLAT-TIMING NOTE $corner $mode: [llength $accepted] endpoints from [llength $reached] ports of '$cut_from' are cut, see $run/cut_endpoints.txt"
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
if {$setup_wns > 1e29 || $hold_wns > 1e29} {
  fail "no setup or no hold path was timed"
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $run/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $run/hold_paths.rpt

# A level's own use of the timed session, such as the ECO candidates that
# flow/pcu_top/flat_swaps.tcl lists; a failure there fails the session
if {[info exists ::env(FLAT_AFTER_TCL)] && $::env(FLAT_AFTER_TCL) ne ""} {
  if {[catch {source $::env(FLAT_AFTER_TCL)} message]} {
    fail "$::env(FLAT_AFTER_TCL): $message"
  }
}

# Result
set verdict met
if {$setup_wns < 0 || $hold_wns < 0} {
  set verdict violated
}
set result [open $run/result.txt w]
puts $result [format "%-6s %-5s %9.1f %12.1f %9d %9.1f %12.1f %9d  %s" \
  $corner $mode $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $verdict]
close $result
if {$verdict ne "met"} {
  puts [format "FLAT-TIMING FAIL %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $mode $setup_wns $hold_wns]
  exit 1
}
puts "FLAT-TIMING $corner $mode met"
