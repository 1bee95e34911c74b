# Nets apart from instances
#
# Verilog and SPEF keep nets and instances in one namespace, and each buffer
# of the clock trunk drives a net of its own name. Sign-off's netlist reader
# stopped on them and its extraction lost their parasitics, so every such net
# is renamed before the netlist and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "net_names: $renamed nets renamed apart from instances of the same name"
