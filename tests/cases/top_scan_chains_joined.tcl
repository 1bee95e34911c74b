# Bad input for scripts/check_floorplan.tcl: the placed top with chain 66
# hung behind chain 65, as if the top's clk flops had been stitched into two
# chains instead of three.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]

# First flop of chain 66, behind any buffer on its scan input
set net [[$block findBTerm {scan_in[66]}] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set first $iterm
    }
  }
  if {$first eq "" && $next eq ""} {
    error "floorplan case: no flop on scan_in\[66\]"
  }
  set net $next
}

$first disconnect
$first connect [[$block findBTerm {scan_out[65]}] getNet]
puts "floorplan case: [[$first getInst] getName] now follows chain 65"

file mkdir [file dirname $::env(CASE_OUT)]
odb::write_db $db $::env(CASE_OUT)
