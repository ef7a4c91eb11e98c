# Clock arrival helpers for the flow hooks and the clock reports
#
# Arrivals are read from OpenSTA's clock paths with propagated clocks, in the session's time unit
# (ps on ASAP7), midway between the early and the late arrival of the rising clock edge.

namespace eval ::duffel_clock {}

# Register clock pins: flops and latches, without clock gates and macros
proc ::duffel_clock::register_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match ICG* [$cell name]] || [string match fakeram* [$cell name]]} continue
    lappend pins $pin
  }
  return $pins
}

# {corner arrival} of the rising clock edge at a pin, midway between early and late; empty if unclocked
proc ::duffel_clock::arrival {pin} {
  # Bring the arrivals up to date
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      dict lappend found $corner [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  set result {}
  dict for {corner values} $found {
    dict set result $corner [sta::time_sta_ui \
      [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]]
  }
  return $result
}

# {corner {min max mean count}} over the given pins
proc ::duffel_clock::spread {pins} {
  set stats {}
  foreach pin $pins {
    dict for {corner time} [::duffel_clock::arrival $pin] {
      if {![dict exists $stats $corner]} {
        dict set stats $corner [list $time $time 0.0 0]
      }
      lassign [dict get $stats $corner] lo hi sum n
      dict set stats $corner [list [expr {min($lo, $time)}] [expr {max($hi, $time)}] \
        [expr {$sum + $time}] [expr {$n + 1}]]
    }
  }
  set result {}
  dict for {corner values} $stats {
    lassign $values lo hi sum n
    dict set result $corner [list $lo $hi [expr {$sum / $n}] $n]
  }
  return $result
}
