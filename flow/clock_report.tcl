# Clock insertion delay and skew

# Latency of one clock pin at one corner, midway between its early and late arrival of the rising
# edge, or nothing where the clock does not reach it
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Write the latency of the register and SRAM clock pins per clock and corner, in ps. The slew is
# the worst of both corners, which is the slow one.
proc write_clock_report {path} {
  set report [open $path w]
  puts $report [format "%-8s %-6s %-9s %6s %8s %8s %8s %8s %8s %11s" clock corner sinks count min mean max skew slew "timed skew"]
  foreach clock {core_clk fab_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_property $pin instance] is_memory]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    foreach corner {slow fast} {
      with_output_to_variable skew_text [list report_clock_skew -scenes $corner -clocks $clock -digits 3]
      set setup_skew [expr {[regexp {(-?[0-9.]+) setup skew} $skew_text -> value] ? $value : "none"}]
      foreach kind {registers macros} pins [list $registers $macros] {
        set latencies {}
        set slew 0.0
        foreach pin $pins {
          set latency [clock_pin_latency $pin $clock $corner]
          if {$latency ne ""} {
            lappend latencies $latency
            set slew [expr {max($slew, [get_property $pin slew_max])}]
          }
        }
        if {![llength $latencies]} {
          puts $report [format "%-8s %-6s %-9s %6d" $clock $corner $kind 0]
          continue
        }
        set minimum [tcl::mathfunc::min {*}$latencies]
        set maximum [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $report [format "%-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8s %11s" $clock $corner $kind \
          [llength $latencies] $minimum $mean $maximum [expr {$maximum - $minimum}] \
          [expr {$corner eq "slow" ? [format %.1f $slew] : ""}] \
          [expr {$kind eq "registers" ? $setup_skew : ""}]]
      }
    }
  }
  close $report
  puts "clock report: [file tail $path]"
  puts [read [set channel [open $path]]]
  close $channel
}
