# The register clock pin from which the constraints count a clock's port
# budgets (at_mean_arrival of the sign-off SDC helpers), with its arrival and
# the registers' mean arrival at each corner loaded, as one line for a log.
#
# The top's own sessions take the mean over the top's registers, flat timing
# over the slices' registers as well, so the two references differ; the lines
# of both runs give the difference at each corner, from which the flat view's
# input budget shifts (flow/pcu_top/flat_inputs.tcl) are read. Sourced after
# the constraints; the proc fails if the constraints chose no reference pin.

proc clock_reference_note {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set keys [lsort [array names ::clock_arrival::chosen "$name,*"]]
  if {![llength $keys] || ![dict size $means]} {
    error "clock_reference_note: the constraints chose no reference pin for $name"
  }
  set key [lindex $keys end]
  set label [string range $key [string length "$name,"] end]
  set pin $::clock_arrival::chosen($key)
  if {![dict exists $pins $pin]} {
    error "clock_reference_note: $label is not among the registers of $name"
  }
  set parts {}
  dict for {corner mean} $means {
    set at [dict get $pins $pin $corner]
    lappend parts [format "%s %.1f ps against a mean of %.1f ps over %d registers" \
      $corner [expr {$at * 1e12}] [expr {$mean * 1e12}] [dict size $pins]]
  }
  return "clock reference of $name: $label, [join $parts {; }]"
}
