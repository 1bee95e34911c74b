# Instances of the cells that the kit update bans, by family, in one database
#
# COUNT_DB names the .odb file, and COUNT_LIST (20) caps the instance names
# printed for each family. Exits 1 on a banned instance or an unreadable database.

# Families and their name patterns, as the kit update defines them
set families {
  "SLVT flip-flops" {DFF*_ASAP7_75t_SL DFH*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
  "XOR2xp5"         {XOR2xp5_ASAP7_75t_*}
  "XNOR2xp5"        {XNOR2xp5_ASAP7_75t_*}
}

if {![info exists ::env(COUNT_DB)] || $::env(COUNT_DB) eq ""} {
  puts "FAIL setup: COUNT_DB is not set"
  exit 1
}
set path $::env(COUNT_DB)
set list_limit 20
if {[info exists ::env(COUNT_LIST)] && $::env(COUNT_LIST) ne ""} {
  set list_limit $::env(COUNT_LIST)
}

# Database

if {![file isfile $path]} {
  puts "FAIL setup: no database at $path"
  exit 1
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} message]} {
  puts "FAIL setup: $path cannot be read: $message"
  exit 1
}
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  puts "FAIL setup: no block in $path"
  exit 1
}
set block [$chip getBlock]

# Count

dict for {family patterns} $families {
  dict set counts $family 0
  dict set names $family {}
}
set cells 0
set hardened {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  incr cells

  # A hardened block's cells live in its own database and are counted there.
  if {[$master isBlock] && ![string match fakeram* $cell]} {
    dict incr hardened $cell
    continue
  }

  dict for {family patterns} $families {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        dict incr counts $family
        dict lappend names $family "[$inst getName] ($cell)"
        break
      }
    }
  }
}

# Report

puts "banned instances in [$block getName] ($path), $cells instances read"
puts [format "%-16s | %-56s | %s" family patterns count]
set total 0
dict for {family patterns} $families {
  set count [dict get $counts $family]
  incr total $count
  puts [format "%-16s | %-56s | %d" $family [join $patterns " "] $count]
}
dict for {cell copies} $hardened {
  puts "note: $copies instances of $cell are hardened blocks, counted in their own database"
}

dict for {family found} $names {
  foreach name [lrange $found 0 [expr {$list_limit - 1}]] {
    puts "  $family: $name"
  }
  if {[llength $found] > $list_limit} {
    puts "  $family: [expr {[llength $found] - $list_limit}] more"
  }
}

if {$total > 0} {
  puts "FAIL [$block getName]: $total banned instances"
  exit 1
}
puts "PASS [$block getName]: no banned instance"
