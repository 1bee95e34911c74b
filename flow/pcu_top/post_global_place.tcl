# Port buffers at their ports
#
# Timing-driven global placement can leave a buffer that it put on a port net
# hundreds of um from the port, and repair then strings long-wire buffers
# behind it (cap_out[58] carried 1.2 ns of wire). Each buffer on a port's net
# is moved to its port before repair and legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isFixed]} {
      continue
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $port_x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $port_y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "post_global_place: $moved port buffers moved to their ports"
