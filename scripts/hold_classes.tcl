# Hold buffers of a routed block by the paths that they serve

proc fail {reason} {
  puts "FAIL hold_classes: $reason"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc read_table {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  set channel [open $path]
  set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
  close $channel
  return $rows
}

set class_labels {
  scan        "(a) scan shift, flop to SI"
  scan_fork   "(a) scan shift, ahead of a functional branch"
  functional  "(b) functional, register to register"
  port_in     "(c) input ports to registers"
  port_out    "(c) registers to output ports"
  scan_enable "(c) scan_en to scan enables"
  sram        "(d) SRAM inputs and outputs"
}

proc class_label {class} {
  if {[dict exists $::class_labels $class]} {
    return [dict get $::class_labels $class]
  }
  return "(e) $class"
}

# Summary of the sessions
#
# HOLD_SESSIONS lists the session folders of a run, timing ones and the power
# one. Their class counts must agree, since each session sorts the buffers on
# its own.
if {[info exists ::env(HOLD_SESSIONS)]} {
  require {HOLD_SUMMARY}
  set timing {}
  set power {}
  foreach folder $::env(HOLD_SESSIONS) {
    set rows [read_table $folder/result.tsv]
    if {[lindex $rows end 0] ne "end"} {
      fail "$folder/result.tsv is cut short"
    }
    if {[file exists $folder/power.tsv]} {
      lappend power $folder $rows
    } else {
      lappend timing $folder $rows
    }
  }
  if {![llength $timing]} {
    fail "HOLD_SESSIONS names no timing session"
  }

  set reference ""
  set columns {}
  set branches {}
  foreach {folder rows} $timing {
    set counts {}
    foreach row $rows {
      switch [lindex $row 0] {
        session {
          set column "[lindex $row 1] [lindex $row 2]"
          lappend columns $column
        }
        class {
          lassign $row - class count area
          dict set counts $class [list $count $area]
        }
        slack {
          lassign $row - class endpoints with without missing held needed
          dict set slacks $class $column [list $endpoints $with $without $missing $held $needed]
        }
        branch {
          lassign $row - class endpoints with without missing
          dict set branches $class $column [list $endpoints $with $without $missing]
        }
      }
    }
    if {$reference eq ""} {
      set reference $counts
      set reference_folder $folder
    } elseif {$counts ne $reference} {
      fail "the classes of $folder differ from those of $reference_folder"
    }
  }

  set out [open $::env(HOLD_SUMMARY) w]
  puts $out "Hold buffers by class, hold slack in ps of the endpoints that they serve"
  puts $out "with the buffers (extracted) / without them (removed, merged nets estimated from placement)"
  puts $out ""
  set line [format "%-46s %6s %9s %9s" class buffers "area um2" endpoints]
  foreach column $columns {
    append line [format " %24s" $column]
  }
  puts $out $line
  set total_count 0
  set total_area 0.0
  dict for {class figures} $reference {
    lassign $figures count area
    set total_count [expr {$total_count + $count}]
    set total_area [expr {$total_area + $area}]
    set line [format "%-46s %6d %9.2f" [class_label $class] $count $area]
    set first 1
    foreach column $columns {
      lassign [dict get $slacks $class $column] endpoints with without missing held needed
      if {$first} {
        append line [format " %9s" [expr {$held ? "$endpoints+$held" : $endpoints}]]
        set first 0
      }
      append line [format " %24s" "$with / $without ($missing, $needed)"]
    }
    puts $out $line
    if {[dict exists $branches $class]} {
      set line [format "%-46s %6s %9s" "  the same, endpoints behind logic" "" ""]
      set first 1
      foreach column $columns {
        lassign [dict get $branches $class $column] endpoints with without missing
        if {$first} {
          append line [format " %9s" $endpoints]
          set first 0
        }
        append line [format " %24s" "$with / $without ($missing)"]
      }
      puts $out $line
    }
  }
  puts $out [format "%-46s %6d %9.2f" "all hold buffers" $total_count $total_area]
  puts $out "(m, b): m endpoints miss hold without the buffers, and b buffers serve them"
  puts $out "+n: endpoints that case analysis holds, which have no hold check"
  puts $out ""

  foreach {folder rows} $timing {
    foreach row $rows {
      if {[lindex $row 0] in {session bins leaf chains outside wire function area removed}} {
        puts $out [join $row "  "]
      }
    }
    puts $out ""
  }
  set buffer_class {}
  foreach row [lrange [read_table [lindex $timing 0]/buffers.tsv] 1 end] {
    dict set buffer_class [lindex $row 0] [lindex $row 3]
  }
  foreach {folder rows} $power {
    set class_power {}
    foreach row [read_table $folder/hold_power.tsv] {
      lassign $row name watts
      if {![dict exists $buffer_class $name]} {
        fail "$folder/hold_power.tsv names $name, which no timing session lists"
      }
      set class [dict get $buffer_class $name]
      if {![dict exists $class_power $class]} {
        dict set class_power $class 0.0
      }
      dict set class_power $class [expr {[dict get $class_power $class] + $watts}]
    }
    dict for {class watts} $class_power {
      puts $out [format "power by class  %-46s %.4f mW" [class_label $class] [expr {$watts * 1e3}]]
    }
    foreach row $rows {
      if {[lindex $row 0] in {session power area activity}} {
        puts $out [join $row "  "]
      }
    }
    puts $out ""
  }
  close $out
  puts [exec cat $::env(HOLD_SUMMARY)]
  exit 0
}

# One session: inputs

require {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_PLATFORM_DIR HOLD_CORNER HOLD_MODE HOLD_OUT}
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)
set platform $::env(HOLD_PLATFORM_DIR)
if {$corner ni {SS TT FF}} {
  fail "HOLD_CORNER is '$corner', expected SS, TT or FF"
}
if {$mode ni {func shift}} {
  fail "HOLD_MODE is '$mode', expected func or shift"
}
set power_run [expr {[info exists ::env(HOLD_ACTIVITY)] && $::env(HOLD_ACTIVITY) ne ""}]
set inputs [list $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(HOLD_SDC) $platform/setRC.tcl]
if {$power_run} {
  lappend inputs $::env(HOLD_ACTIVITY)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
file delete -force $out
file mkdir $out/liberty

# Libraries of the corner
#
# For timing, the kit's clock gate carries a condition on its falling clock
# arc, which OpenSTA then applies to the rising one too, so with scan_en held
# in shift no edge reaches a gated register. Sign-off reads the sequential
# libraries without that condition, and so do we. For power, sign-off makes
# the SRAMs' clocked outputs combinational, so that the activity behind them
# is carried, and so do we.
set library $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    lappend libraries $library/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library/fakeram_256x128.lib $library/fakeram7_64x256.lib
suppress_message STA 1212
foreach lib $libraries {
  if {![file readable $lib]} {
    fail "no file $lib"
  }
  set tail [file tail $lib]
  if {!$power_run && [string match *_SEQ_* $tail]} {
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    set replacement {\1}
  } elseif {$power_run && [string match fakeram* $tail]} {
    set pattern {timing_type\s*:\s*"?(rising|falling)_edge"?}
    set replacement {timing_type : combinational}
  } else {
    read_liberty $lib
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regsub -all $pattern $text $replacement text]} {
    fail "nothing to change in $lib"
  }
  set lib $out/liberty/$tail
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $lib
}

if {[catch {read_db $::env(HOLD_DB)} message]} {
  fail "cannot read $::env(HOLD_DB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold buffers by name
#
# repair_timing names each of its hold buffers hold<n>.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  fail "$::env(HOLD_DB) holds no hold buffer (no buffer named hold<n>)"
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    return flop
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[string match TIE* $name]} {
    return tie
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return logic
}

proc signal_net {inst direction} {
  foreach term [$inst getITerms] {
    if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
      return [$term getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Cell area: hold buffers and every standard cell but taps, fill and decap

set hold_area 0.0
foreach inst $hold_buffers {
  set hold_area [expr {$hold_area + [area $inst]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set results [list [list area [format "hold buffers %.2f um2 of %.2f um2 of standard cells (taps, fill and decap left out), %.2f%%" \
  $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]]]

# Power in the workload
#
# As sign-off measures it: the corner's libraries, the extracted parasitics,
# the ports' drivers and loads from the SDC and every pin's activity from the
# simulation. The SDC is not read whole, because with its clock defined
# OpenSTA gives the clock's own activity to every pin of the tree, gated or
# not, in place of the simulation's.
if {$power_run} {
  read_spef $::env(HOLD_SPEF)
  set channel [open $::env(HOLD_SDC)]
  set port_lines [regexp -all -inline -line {^\s*(?:set_load|set_driving_cell|set_drive|set_input_transition)\s.*$} [read $channel]]
  close $channel
  if {![llength $port_lines]} {
    fail "$::env(HOLD_SDC) sets no port driver or load"
  }
  foreach line $port_lines {
    if {[catch {eval $line} message]} {
      fail "$::env(HOLD_SDC): '[string trim $line]': $message"
    }
  }

  # The activity file keeps its figures in sign-off's namespace
  namespace eval ::so {}
  source $::env(HOLD_ACTIVITY)

  set pins 0
  set other {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend other [get_full_name $pin]
      }
    }
  }
  lappend results [list activity $pins "pins" [llength $other] "without the simulation's activity" {*}[lrange $other 0 4]]
  if {[llength $other]} {
    fail "[llength $other] of $pins pins have no activity from $::env(HOLD_ACTIVITY), first [lindex $other 0]"
  }

  proc power_of {instances} {
    set sums {0.0 0.0 0.0 0.0}
    foreach inst $instances {
      set sums [lmap sum $sums part [sta::instance_power $inst [sta::cmd_scene]] { expr {$sum + $part} }]
    }
    return $sums
  }
  set everything [sta::network_leaf_instances]
  set holds [lmap inst $hold_buffers { sta::find_instance [$inst getName] }]
  set macros {}
  foreach inst $everything {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  report_power -digits 6 > $out/power_slice.rpt
  report_power -instances $holds -digits 6 > $out/power_hold_buffers.rpt
  set channel [open $out/hold_power.tsv w]
  foreach inst $holds {
    puts $channel [join [list [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]] \t]
  }
  close $channel

  set channel [open $out/power.tsv w]
  puts $channel "group\tinstances\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach {group instances} [list slice $everything hold_buffers $holds macros $macros] {
    set sums [power_of $instances]
    puts $channel [join [list $group [llength $instances] {*}$sums] \t]
    lappend results [list power $group [llength $instances] {*}[lmap watts $sums { format "%.4f mW" [expr {$watts * 1e3}] }]]
  }
  close $channel

  set channel [open $out/result.tsv w]
  puts $channel [join [list session $corner power $::env(HOLD_ACTIVITY)] \t]
  foreach row $results {
    puts $channel [join $row \t]
  }
  puts $channel end
  close $channel
  puts [exec cat $out/result.tsv]
  exit 0
}

# Clock network: nets from the clock ports through buffers, inverters and
# clock gates

set clock_nets {}
set waiting {}
foreach bterm [$block getBTerms] {
  if {[string match clk* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend waiting [$bterm getNet]
  }
}
while {[llength $waiting]} {
  set net [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getId]]} {
    continue
  }
  dict set clock_nets [$net getId] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [kind $inst] in {buffer logic gate}} {
      lappend waiting [signal_net $inst output]
    }
  }
}

# Clock leaf and group of a register
#
# The leaf is the net on its clock pin. The group is the first clock gate or
# region tap above it, where the project's own tree hands over to the tree
# builder's.
proc clock_place {inst} {
  set leaf NULL
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $::clock_nets [[$term getNet] getId]]} {
      set leaf [$term getNet]
    }
  }
  if {$leaf eq "NULL"} {
    return {none none}
  }
  set net $leaf
  set group root
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[kind $driver] eq "gate" || [string match clktap_* [$driver getName]]} {
      set group [$driver getName]
      break
    }
    set net [signal_net $driver input]
  }
  return [list [$leaf getName] $group]
}

# Buffers by function
#
# A data buffer that is the only load of its driver's net can be taken out
# without putting load on any other branch, so its removal shortens its own
# paths and lengthens nothing else.
set function_counts {}
foreach inst [$block getInsts] {
  if {[kind $inst] ne "buffer"} {
    continue
  }
  set input [signal_net $inst input]
  if {$input eq "NULL" || [dict exists $clock_nets [$input getId]]} {
    continue
  }
  if {[loads $input] != 1} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} {
    set prefix other
  }
  dict incr function_counts $prefix
}
set named_sole 0
foreach inst $hold_buffers {
  if {[loads [signal_net $inst input]] == 1} {
    incr named_sole
  }
}
set line "hold buffers by name [llength $hold_buffers], of which the only load of their driver $named_sole;"
append line " data buffers that are the only load of their driver, by name:"
dict for {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $function_counts] {
  append line " $prefix $count"
}
lappend results [list function $line]

# Endpoints and start points of each net, through buffers alone (direct) or
# through logic as well (cone)

interp recursionlimit {} 20000

proc ends {net through} {
  upvar #0 ends_$through memo
  set key [$net getId]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set memo($key) {}
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set kind [kind $inst]
    if {$kind eq "buffer" || ($kind eq "logic" && $through eq "cone")} {
      set output [signal_net $inst output]
      if {$output ne "NULL"} {
        foreach end [ends $output $through] {
          dict set found $end 1
        }
      }
    } elseif {$kind ne "logic"} {
      dict set found [list $kind [[$term getMTerm] getName] [$term getId]] 1
    }
  }
  foreach bterm [$net getBTerms] {
    dict set found [list port [$bterm getName] [$bterm getName]] 1
  }
  set memo($key) [dict keys $found]
}

proc starts {net through} {
  upvar #0 starts_$through memo
  set key [$net getId]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set memo($key) {}
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set kind [kind $inst]
    if {$kind eq "buffer" || ($kind eq "logic" && $through eq "cone")} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach start [starts [$input getNet] $through] {
            dict set found $start 1
          }
        }
      }
    } else {
      dict set found $kind 1
    }
  }
  foreach bterm [$net getBTerms] {
    dict set found port 1
  }
  set memo($key) [dict keys $found]
}

# Classes
#
# A buffer is sorted by the start point and endpoints that it reaches through
# buffers alone, since its hold path is the one without logic on it. Only
# where logic lies between does the whole cone decide. An SRAM pin decides
# first, then a port, then the flop pin reached. Endpoints that a buffer
# reaches only through logic (the functional branch of a scan flop's output)
# are delayed too, and get a row of their own.
set buffer_class {}
set served {}
set branch_served {}
foreach inst $hold_buffers {
  set input [signal_net $inst input]
  set output [signal_net $inst output]
  set begin [lsort [starts $input direct]]
  if {"logic" in $begin} {
    set begin [lsort [starts $input cone]]
  }
  set finish [ends $output direct]
  set branch [expr {[llength [ends $output cone]] > [llength $finish]}]
  if {![llength $finish]} {
    set finish [ends $output cone]
  }
  set pins [lsort -unique [lmap end $finish { lindex $end 1 }]]
  set end_kinds [lsort -unique [lmap end $finish { lindex $end 0 }]]
  if {"sram" in $begin || "sram" in $end_kinds} {
    set class sram
  } elseif {"port" in $begin && $pins eq "SE"} {
    set class scan_enable
  } elseif {"port" in $begin} {
    set class port_in
  } elseif {"port" in $end_kinds} {
    set class port_out
  } elseif {$begin eq "flop" && $end_kinds eq "flop" && $pins eq "SI"} {
    set class [expr {$branch ? "scan_fork" : "scan"}]
  } elseif {$begin eq "flop" && $end_kinds eq "flop" && $pins eq "D"} {
    set class functional
  } elseif {$begin eq "flop" && $end_kinds eq "gate"} {
    set class "clock gate enables"
  } else {
    set class "from [join $begin {, }] to [join $end_kinds {, }] ([join $pins {, }])"
  }
  dict set buffer_class [$inst getName] $class
  dict lappend class_buffers $class [$inst getName]
  set cone [lmap end [ends $output cone] { lindex $end 2 }]
  dict set buffer_ends [$inst getName] $cone
  foreach id $cone {
    dict set branch_served $id $class 1
  }
  foreach end $finish {
    dict set served [lindex $end 2] $class 1
  }
}

# Chains from their scan_in ports, link by link, against an order that
# visits each clock group of a chain once
set links {}
set fewest 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set previous {}
  set groups {}
  while {$net ne "NULL"} {
    set next {}
    foreach end [ends $net direct] {
      if {[lindex $end 0] eq "flop" && [lindex $end 1] eq "SI"} {
        lappend next [[odb::dbITerm_getITerm $block [lindex $end 2]] getInst]
      }
    }
    if {[llength $next] > 1} {
      fail "the chain from [$bterm getName] forks at [$net getName]"
    }
    if {![llength $next]} {
      break
    }
    set place [clock_place [lindex $next 0]]
    dict set groups [lindex $place 1] 1
    if {[llength $previous]} {
      if {[lindex $previous 0] eq [lindex $place 0]} {
        dict incr links "same leaf"
      } elseif {[lindex $previous 1] eq [lindex $place 1]} {
        dict incr links "same group, other leaf"
      } else {
        dict incr links "other group"
      }
    }
    set previous $place
    set net [signal_net [lindex $next 0] output]
  }
  incr fewest [expr {[dict size $groups] - 1}]
}
set line "chains $chains, links between flops:"
dict for {relation count} $links {
  append line " $relation $count,"
}
lappend results [list chains "$line fewest changes of clock group for the same flops $fewest"]

set buffer_area {}
set channel [open $out/buffers.tsv w]
puts $channel "buffer\tcell\tarea_um2\tclass"
foreach inst $hold_buffers {
  dict set buffer_area [$inst getName] [area $inst]
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [format %.4f [area $inst]] \
    [dict get $buffer_class [$inst getName]]] \t]
}
close $channel

# Scan shift endpoints: the flop that launches into each SI, and whether the
# two share a clock leaf or group
set scan_pairs {}
foreach inst $hold_buffers {
  if {[dict get $buffer_class [$inst getName]] ni {scan scan_fork}} {
    continue
  }
  foreach end [ends [signal_net $inst output] direct] {
    lassign $end kind pin id
    if {$pin ne "SI" || [dict exists $scan_pairs $id]} {
      continue
    }
    set capture [[odb::dbITerm_getITerm $block $id] getInst]
    set net [[odb::dbITerm_getITerm $block $id] getNet]
    set launch NULL
    while {$launch eq "NULL" && $net ne "NULL"} {
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || [kind $driver] ni {buffer flop}} {
        break
      }
      if {[kind $driver] eq "flop"} {
        set launch $driver
      } else {
        set net [signal_net $driver input]
      }
    }
    if {$launch eq "NULL"} {
      continue
    }
    lassign [clock_place $launch] launch_leaf launch_group
    lassign [clock_place $capture] capture_leaf capture_group
    if {$launch_leaf eq $capture_leaf} {
      set relation "same leaf"
    } elseif {$launch_group eq $capture_group} {
      set relation "same group, other leaf"
    } else {
      set relation "other group"
    }
    dict set scan_pairs $id [list [$launch getName] $relation]
  }
}

# Parasitics and constraints
#
# estimate_parasitic_net crashes until a whole-design estimate has set the
# estimator up, so the placement estimate is made first and the extraction
# then replaces it on every routed net.
source $platform/setRC.tcl
estimate_parasitics -placement
if {[catch {read_spef $::env(HOLD_SPEF)} message]} {
  fail "cannot read $::env(HOLD_SPEF): $message"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {source $::env(HOLD_SDC)} message]} {
  fail "$::env(HOLD_SDC): $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

proc endpoint_slacks {} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      set key [get_full_name $pin]
    } else {
      set key [[sta::sta_to_db_pin $pin] getId]
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  return $slacks
}

proc net_of {inst direction} {
  set net [signal_net $inst $direction]
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL"} {
    fail "the timer has no net [$net getName]"
  }
  return $found
}

# With the buffers

set with [endpoint_slacks]
set setup_with [worst_slack -max]
set hold_with [worst_slack -min]

set touched {}
foreach inst $hold_buffers {
  foreach direction {input output} {
    set net [net_of $inst $direction]
    dict set touched [get_full_name $net] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  }
}
set wire_with 0.0
dict for {name capacitance} $touched {
  set wire_with [expr {$wire_with + $capacitance}]
}

# Without the buffers
#
# Each buffer's load pins go to its input net, or, where its output is a port
# net, its driver and other loads go to that net. The merged nets then get a
# placement estimate, because the extraction has nothing for them.
set survivors {}
set kept {}
foreach inst $hold_buffers {
  set input [signal_net $inst input]
  set output [signal_net $inst output]
  if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
    lappend kept [$inst getName]
    continue
  }
  if {[llength [$output getBTerms]]} {
    set from $input
    set to $output
  } else {
    set from $output
    set to $input
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  foreach term [$from getITerms] {
    $term disconnect
    $term connect $to
  }
  odb::dbNet_destroy $from
  odb::dbInst_destroy $inst
  lappend survivors [$to getName]
}
set survivors [lsort -unique $survivors]
set wire_without 0.0
set merged 0
foreach name $survivors {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    fail "the timer has no merged net $name"
  }
  est::estimate_parasitic_net $net
  set wire_without [expr {$wire_without + [$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  incr merged
}
sta::delays_invalid
lappend results [list removed [expr {[llength $hold_buffers] - [llength $kept]}] "of" [llength $hold_buffers] \
  "buffers, kept between two ports:" {*}$kept]
lappend results [list wire [format "%.1f fF extracted on the %d nets at hold buffers, %.1f fF estimated on the %d merged nets" \
  $wire_with [dict size $touched] $wire_without $merged]]

set without [endpoint_slacks]
set setup_without [worst_slack -max]
set hold_without [worst_slack -min]

# Placement estimate against extraction on short data nets that no buffer
# touched, as a check on the merged nets' figures. This comes last, since
# the estimate replaces their extracted parasitics.
set extracted 0.0
set estimated 0.0
set sampled 0
foreach net [$block getNets] {
  if {$sampled >= 2000 || [dict exists $clock_nets [$net getId]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] || [dict exists $touched [$net getName]]} {
    continue
  }
  set timer_net [sta::find_net [$net getName]]
  if {$timer_net eq "NULL"} {
    continue
  }
  set before [expr {[$timer_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  est::estimate_parasitic_net $timer_net
  set extracted [expr {$extracted + $before}]
  set estimated [expr {$estimated + [$timer_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  incr sampled
}
lappend results [list wire [format "two-pin data nets without hold buffers: %.1f fF extracted, %.1f fF estimated on %d nets" \
  $extracted $estimated $sampled]]

# Slack by class

proc worst {values} {
  if {![llength $values]} {
    return -
  }
  format %.2f [tcl::mathfunc::min {*}$values]
}

proc misses {values} {
  llength [lmap value $values { if {$value >= 0} continue; set value }]
}

# An endpoint without a hold check counts only where case analysis holds it
# (scan enables), and fails the run otherwise.
set untimed {}
set class_with {}
set class_without {}
set class_held {}
set endpoints_tsv [open $out/endpoints.tsv w]
puts $endpoints_tsv "endpoint\tclasses\tslack_with_ps\tslack_without_ps\tlaunch\tclock"
dict for {id classes} $served {
  if {[string is integer $id]} {
    set name [[odb::dbITerm_getITerm $block $id] getName]
  } else {
    set name $id
  }
  if {![dict exists $with $id] || ![dict exists $without $id]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      foreach class [dict keys $classes] {
        dict incr class_held $class
      }
    } else {
      lappend untimed $name
    }
    continue
  }
  set launch ""
  set relation ""
  if {[dict exists $scan_pairs $id]} {
    lassign [dict get $scan_pairs $id] launch relation
  }
  puts $endpoints_tsv [join [list $name [join [dict keys $classes] ,] [format %.2f [dict get $with $id]] \
    [format %.2f [dict get $without $id]] $launch $relation] \t]
  foreach class [dict keys $classes] {
    dict lappend class_with $class [dict get $with $id]
    dict lappend class_without $class [dict get $without $id]
  }
}
close $endpoints_tsv
if {[llength $untimed]} {
  fail "[llength $untimed] endpoints that hold buffers serve have no hold check in $mode at $corner, first [lindex $untimed 0]"
}

# A buffer is counted as needed where an endpoint ahead of it, directly or
# behind logic, misses without the buffers. All buffers of such a chain
# count, so this is an upper bound.
set class_needed {}
dict for {name ids} $buffer_ends {
  foreach id $ids {
    if {[dict exists $without $id] && [dict get $without $id] < 0} {
      dict incr class_needed [dict get $buffer_class $name]
      break
    }
  }
}

# Endpoints behind logic that a removal speeds up as well
set outside {}
set behind {}
dict for {id slack} $without {
  if {$slack < 0 && ![dict exists $served $id]} {
    lappend outside $slack
    set classes none
    if {[dict exists $branch_served $id]} {
      set classes [join [lsort [dict keys [dict get $branch_served $id]]] +]
    }
    dict incr behind $classes
  }
}
set line "endpoints that miss without the buffers and that no class serves directly: [llength $outside], worst [worst $outside] ps;"
append line " reached through logic from the buffers of:"
dict for {classes count} $behind {
  append line " $classes $count"
}
lappend results [list outside $line]

set rows {}
foreach class [lsort [dict keys $class_buffers]] {
  set area 0.0
  foreach name [dict get $class_buffers $class] {
    set area [expr {$area + [dict get $buffer_area $name]}]
  }
  set with_slacks {}
  set without_slacks {}
  set held 0
  if {[dict exists $class_with $class]} {
    set with_slacks [dict get $class_with $class]
    set without_slacks [dict get $class_without $class]
  }
  if {[dict exists $class_held $class]} {
    set held [dict get $class_held $class]
  }
  lappend rows [list class $class [llength [dict get $class_buffers $class]] [format %.3f $area]]
  set needed 0
  if {[dict exists $class_needed $class]} {
    set needed [dict get $class_needed $class]
  }
  lappend rows [list slack $class [llength $with_slacks] [worst $with_slacks] [worst $without_slacks] \
    [misses $without_slacks] $held $needed]

  set with_slacks {}
  set without_slacks {}
  dict for {id classes} $branch_served {
    if {[dict exists $classes $class] && ![dict exists $served $id] && [dict exists $without $id]} {
      lappend with_slacks [dict get $with $id]
      lappend without_slacks [dict get $without $id]
    }
  }
  if {[llength $with_slacks]} {
    lappend rows [list branch $class [llength $with_slacks] [worst $with_slacks] [worst $without_slacks] \
      [misses $without_slacks]]
  }
}

# Scan shift without the buffers: misses by depth and by clock relation
set labels {}
set low 0
foreach depth {5 10 20 30 40} {
  lappend labels $depth "missed by $low to $depth ps"
  set low $depth
}
set bins {}
set relations {}
dict for {id pair} $scan_pairs {
  set slack [dict get $without $id]
  set label "missed by over $low ps"
  if {$slack >= 0} {
    set label met
  } else {
    foreach {depth text} $labels {
      if {-$slack < $depth} {
        set label $text
        break
      }
    }
  }
  dict incr bins $label
  dict lappend relations [lindex $pair 1] $slack
}
set line "scan shift endpoints [dict size $scan_pairs], hold without buffers:"
foreach label [concat met [dict values $labels] "missed by over $low ps"] {
  if {[dict exists $bins $label]} {
    append line " $label [dict get $bins $label],"
  }
}
lappend results [list bins [string trimright $line ,]]
dict for {relation slacks} $relations {
  lappend results [list leaf $relation [llength $slacks] "pairs, missing without buffers [misses $slacks], worst [worst $slacks] ps"]
}

set channel [open $out/result.tsv w]
puts $channel [join [list session $corner $mode [format "hold %.2f ps with, %.2f ps without; setup %.2f ps with, %.2f ps without" \
  $hold_with $hold_without $setup_with $setup_without]] \t]
foreach row [concat $rows $results] {
  puts $channel [join $row \t]
}
puts $channel end
close $channel
puts [exec cat $out/result.tsv]
