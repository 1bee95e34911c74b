# Placed cells by kind against the synthesized netlist
#
# Run with openroad -no_init -exit. KINDS_SYNTH_DB is the synthesized
# database and KINDS_DBS the later ones, in flow order. Exits 1 when a
# database cannot be read or a cell matches no kind.

# Kinds in report order, placed cells first. Each cell takes the first kind
# whose rule it meets (see classify).
set kinds {
  logic      "synthesis logic"
  resized    "  of which resized or Vt-swapped"
  scan       "synthesis flops, swapped to scan flops"
  flop       "synthesis flops, not scan"
  tie        "ties"
  port       "port buffers: input, output"
  design     "design repair: place, wire, load_slew, fanout"
  clock      "clock tree: clkbuf_, clkload, delaybuf_, clktrunk_, clknode_, clktap_, clkpad_"
  setup      "setup repair: rebuffer, split, clone"
  hold       "hold buffers: hold"
  placed     "placed cells"
  tap        "taps"
  fill       "fill and decap"
  macro      "macros"
}

# Names that the resizer, the tree builder and the top's clock trunk scripts
# give to the cells they add
set name_rules {
  port   {^(input|output)[0-9]+$}
  design {^(place|wire|load_slew|fanout)[0-9]+$}
  clock  {^(clkbuf_|clkload[0-9]|delaybuf_[0-9]|clktrunk_|clknode_|clktap_|clkpad_)}
  setup  {^(rebuffer|split|clone)[0-9]+$}
  hold   {^hold[0-9]+$}
}

proc open_block {path} {
  if {![file readable $path]} {
    puts "FAIL $path: no database there"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FAIL $path: cannot read it ($message)"
    exit 1
  }
  return $db
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Synthesized cells by name
foreach var {KINDS_SYNTH_DB KINDS_DBS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "FAIL setup: $var is not set"
    exit 1
  }
}
set synth_db [open_block $::env(KINDS_SYNTH_DB)]
set synthesized {}
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  dict set synthesized [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $synth_db

proc classify {block} {
  global name_rules synthesized
  set counts {}
  set unmatched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]

    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $master_name]} {
      set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
      set kind fill
    } elseif {[string match TIE* $master_name]} {
      set kind tie
    } elseif {[dict exists $synthesized $name]} {
      set original [dict get $synthesized $name]
      if {![is_flop $master_name]} {
        set kind logic
        if {$master_name ne $original} {
          dict incr counts resized
        }
      } elseif {[string match SDF* $master_name]} {
        set kind scan
      } else {
        set kind flop
      }
    } else {
      # An escaped slash belongs to a flat name and separates no hierarchy
      set kind ""
      set leaf [lindex [split [string map {\\/ :} $name] /] end]
      foreach {rule pattern} $name_rules {
        if {[regexp $pattern $leaf]} {
          set kind $rule
          break
        }
      }
      if {$kind eq ""} {
        lappend unmatched "$name ($master_name)"
        continue
      }
    }
    dict incr counts $kind
  }
  return [list $counts $unmatched]
}

# Count every database
set columns {}
set failures 0
foreach path [concat [list $::env(KINDS_SYNTH_DB)] $::env(KINDS_DBS)] {
  set db [open_block $path]
  lassign [classify [[$db getChip] getBlock]] counts unmatched
  odb::dbDatabase_destroy $db
  set stage [file rootname [file tail $path]]
  lappend columns $stage $counts
  if {[llength $unmatched]} {
    puts "FAIL $stage: [llength $unmatched] cells match no kind, first [lindex $unmatched 0]"
    incr failures
  }
}

# Table. Placed cells leave out taps, fill, decap and macros, as the run
# records count them.
set width 0
foreach {kind label} $kinds {
  set width [expr {max($width, [string length $label])}]
}
set line [format "%-*s" $width kind]
foreach {stage counts} $columns {
  append line [format " %9s" $stage]
}
puts $line
foreach {kind label} $kinds {
  set line [format "%-*s" $width $label]
  foreach {stage counts} $columns {
    set count 0
    dict for {key value} $counts {
      if {$key eq $kind || ($kind eq "placed" && $key ni {resized tap fill macro})} {
        incr count $value
      }
    }
    append line [format " %9d" $count]
  }
  puts $line
}

if {$failures} {
  exit 1
}
