# Clock distribution of the line slice
#
# The upper tree is placed here, and only the local trees are left to the tree
# builder. A trunk runs from the clk pin to the core centre, and an H of
# nodes fans out from there to the centre of each region of a 4 x 4 grid.
# Each region node feeds the region's taps: one buffer for its ungated
# registers, the clock gates whose registers lie there, and one buffer for
# each SRAM clock pin. Clock gates that share an enable are interchangeable,
# so their registers are regrouped by place and each gate stands at its
# group's centre. After the local trees are built, every tap gets a pad chain
# that brings its registers to a common arrival (clock_balance.tcl), and the
# SRAMs to a set amount earlier, which gives their inputs the hold time they
# need without delay buffers.
source [file join [file dirname [info script]] .. common clock_balance.tcl]

namespace eval pcu_slice_clock {
  variable regions 4
  variable node_cell BUFx12f_ASAP7_75t_L
  variable tap_cell BUFx8_ASAP7_75t_L
  variable sram_tap_cell BUFx4_ASAP7_75t_L
  variable trunk_step 45.0
  # The SRAMs' inputs need 50 ps of hold at every corner, and their setup
  # had 111 ps to spare at SS in the routed slice of flow c34520a
  variable sram_early {slow 60.0 fast 40.0}
}

proc pcu_slice_clock::core {} {
  set dbu [pcu_clock::dbu]
  set box [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc pcu_slice_clock::region_of {x y} {
  variable regions
  lassign [core] x1 y1 x2 y2
  set column [expr {min($regions - 1, max(0, int(($x - $x1) / ($x2 - $x1) * $regions)))}]
  set row [expr {min($regions - 1, max(0, int(($y - $y1) / ($y2 - $y1) * $regions)))}]
  return $column$row
}

proc pcu_slice_clock::region_centre {region} {
  variable regions
  lassign [core] x1 y1 x2 y2
  lassign [split $region {}] column row
  return [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $regions}] [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $regions}]]
}

proc pcu_slice_clock::centroid {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [pcu_clock::centre [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

proc pcu_slice_clock::gated_registers {gate} {
  set found {}
  foreach term [[pcu_clock::output_net $gate] getITerms] {
    if {![$term isOutputSignal]} {
      lappend found $term
    }
  }
  return $found
}

# Registers of gates with one enable and one test enable, split among those
# gates by place: k-means on the register locations, seeded with each gate's
# present group
proc pcu_slice_clock::regroup {gates} {
  set members {}
  set seeds {}
  foreach gate $gates {
    set terms [gated_registers $gate]
    lappend seeds [centroid $terms]
    foreach term $terms {
      lappend members [list $term {*}[pcu_clock::centre [$term getInst]]]
    }
  }
  set centres $seeds
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lrepeat [llength $gates] {}]
    foreach member $members {
      lassign $member term x y
      set best 0
      set best_distance {}
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $term]]
    }
    set previous $centres
    set centres [lmap group $groups centre $centres {
      expr {[llength $group] ? [centroid $group] : $centre}
    }]
    if {$centres eq $previous} break
  }
  foreach gate $gates group $groups {
    set net [pcu_clock::output_net $gate]
    foreach term $group {
      if {[$term getNet] ne $net} {
        $term disconnect
        $term connect $net
      }
    }
  }
}

proc pcu_slice_clock::build {} {
  variable node_cell
  variable tap_cell
  variable sram_tap_cell
  variable trunk_step
  set block [ord::get_db_block]
  set clock [$block findNet clk]

  # Sinks on the clock net by kind
  set registers {}
  set gates {}
  set srams {}
  foreach term [$clock getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $term
    } elseif {[pcu_clock::is_gate $inst]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $term
    }
  }

  # Clock gates by enable, each at the centre of its registers
  set classes {}
  foreach gate $gates {
    set key [list [[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]]
    dict lappend classes $key $gate
  }
  dict for {key members} $classes {
    if {[llength $members] > 1} {
      regroup $members
    }
    foreach gate $members {
      set terms [gated_registers $gate]
      if {[llength $terms]} {
        pcu_clock::place $gate {*}[centroid $terms]
      }
    }
  }

  # Taps of each region
  set taps {}
  foreach term $registers {
    lassign [pcu_clock::centre [$term getInst]] x y
    dict lappend taps [region_of $x $y] [list register $term]
  }
  foreach gate $gates {
    lassign [pcu_clock::centre $gate] x y
    dict lappend taps [region_of $x $y] [list gate $gate]
  }
  foreach term $srams {
    lassign [pcu_clock::centre $term] x y
    dict lappend taps [region_of $x $y] [list sram $term]
  }

  # Trunk from the pin to the core centre, along the south edge and then up
  # the channel between the SRAM columns
  set port [$block findBTerm clk]
  lassign [pcu_clock::centre $port] port_x port_y
  lassign [core] x1 y1 x2 y2
  set centre_x [expr {($x1 + $x2) / 2.0}]
  set centre_y [expr {($y1 + $y2) / 2.0}]
  set trunk_y [expr {$y1 + 1.0}]
  set root [pcu_clock::buffer clktrunk_root $node_cell $clock $port_x $trunk_y]
  set net [pcu_clock::output_net $root]
  set points {}
  set run [expr {$centre_x - $port_x}]
  set count [expr {int(ceil((abs($run) + $centre_y - $trunk_y) / $trunk_step))}]
  for {set step 1} {$step < $count} {incr step} {
    set along [expr {$step * (abs($run) + $centre_y - $trunk_y) / $count}]
    if {$along <= abs($run)} {
      lappend points [list [expr {$port_x + ($run < 0 ? -1 : 1) * $along}] $trunk_y]
    } else {
      lappend points [list $centre_x [expr {$trunk_y + $along - abs($run)}]]
    }
  }
  set index 0
  foreach point $points {
    set net [pcu_clock::output_net [pcu_clock::buffer clktrunk_[incr index] $node_cell $net {*}$point]]
  }
  set centre_net [pcu_clock::output_net [pcu_clock::buffer clknode_centre $node_cell $net $centre_x $centre_y]]

  # Quadrant and region nodes
  set quadrant_nets {}
  foreach quadrant {00 01 10 11} {
    lassign [split $quadrant {}] column row
    set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / 2}]
    set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / 2}]
    dict set quadrant_nets $quadrant [pcu_clock::output_net [pcu_clock::buffer clknode_q$quadrant $node_cell $centre_net $x $y]]
  }
  set cts_nets {}
  set region_count 0
  dict for {region members} $taps {
    lassign [split $region {}] column row
    set quadrant [expr {$column / 2}][expr {$row / 2}]
    set node_net [pcu_clock::output_net [pcu_clock::buffer clknode_r$region $node_cell \
      [dict get $quadrant_nets $quadrant] {*}[region_centre $region]]]
    incr region_count

    set ungated {}
    set sram_index 0
    foreach member $members {
      lassign $member kind object
      switch $kind {
        register {
          lappend ungated $object
        }
        gate {
          [$object findITerm CLK] disconnect
          [$object findITerm CLK] connect $node_net
          lappend cts_nets [[pcu_clock::output_net $object] getName]
        }
        sram {
          lassign [pcu_clock::centre $object] x y
          set tap [pcu_clock::buffer clktap_sram_r${region}_[incr sram_index] $sram_tap_cell $node_net $x $y]
          $object disconnect
          $object connect [pcu_clock::output_net $tap]
        }
      }
    }
    if {[llength $ungated]} {
      set tap [pcu_clock::buffer clktap_r$region $tap_cell $node_net {*}[centroid $ungated]]
      set tap_net [pcu_clock::output_net $tap]
      foreach term $ungated {
        $term disconnect
        $term connect $tap_net
      }
      lappend cts_nets [$tap_net getName]
    }
  }
  utl::info FLW 944 "pcu_slice_clock: [llength $points] trunk buffers, $region_count regions,\
    [llength $registers] ungated registers, [llength $gates] clock gates in [dict size $classes] enable groups,\
    [llength $srams] SRAMs"
  return $cts_nets
}

# Taps and offsets for the balance: the tap buffers by name, every clock gate
# from the list, and the SRAM taps a set amount early
proc pcu_slice_clock::prepare_balance {} {
  variable sram_early
  set pcu_clock::tap_list {}
  set pcu_clock::offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[pcu_clock::is_gate $inst]} {
      lappend pcu_clock::tap_list [$inst getName]
    }
    if {[string match clktap_sram_* [$inst getName]]} {
      dict set pcu_clock::offsets [$inst getName] $sram_early
    }
  }
}

# Every register clock pin on a leaf: a register that the tree builder left
# on a net that also drives clock buffers moves to the nearest leaf net below
# the same tap
proc pcu_slice_clock::registers_to_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach tap [pcu_clock::taps] {
    set leaves {}
    set stranded {}
    set nets [list [pcu_clock::output_net $tap]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set registers {}
      set below {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![pcu_clock::is_gate $inst])} {
          lappend registers $term
        } elseif {![pcu_clock::is_gate $inst] && [set output [pcu_clock::output_net $inst]] ne "NULL"} {
          lappend below $output
        }
      }
      if {[llength $below]} {
        lappend stranded {*}$registers
        lappend nets {*}$below
      } elseif {[llength $registers]} {
        lappend leaves $net
      }
    }
    foreach term $stranded {
      if {[[[$term getInst] getMaster] isBlock]} continue
      lassign [pcu_clock::centre [$term getInst]] x y
      set best {}
      set best_distance {}
      foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [pcu_clock::centre [$driver getInst]] dx dy
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $leaf
              set best_distance $distance
            }
          }
        }
      }
      if {$best ne ""} {
        $term disconnect
        $term connect $best
        incr moved
      }
    }
  }
  utl::info FLW 945 "pcu_slice_clock: $moved registers moved from branch nets to leaves"
}
