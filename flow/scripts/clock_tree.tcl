# Clock tree helpers of both levels

# Find the input pins that a net drives.
proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the mean slow-corner clock arrival over the named registers (ps).
proc mean_arrival { registers } {
  estimate_parasitics -placement
  set wanted [dict create]
  foreach name $registers {
    dict set wanted $name 1
  }
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if { [dict exists $wanted [[sta::sta_to_db_inst [$pin instance]] getName]] && [dict exists $corners slow] } {
        lappend times [expr { [dict get $corners slow] * 1e12 }]
      }
    }
  }
  if { [llength $times] == 0 } {
    fail "no clock arrival at [llength $registers] registers"
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Return the slow-corner clock arrival at every register's clock pin (ps),
# keyed by register name.
proc register_arrivals { } {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if { [dict exists $corners slow] } {
        dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners slow] * 1e12 }]
      }
    }
  }
  return $arrivals
}
