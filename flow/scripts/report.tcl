proc report_stage_timing {label} {
  puts "timing $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# mean clock arrival over a clock's register and macro clock pins, at the slow corner
# The late arrival is the slow corner's, and the late derates are lifted while it is read, so the
# figure is the plain slow-corner latency. The port's modelled driver is included, because its
# delay lands on the first wire.
proc mean_insertion {clock} {
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -late 1.0 -net_delay
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} continue
    set total [expr {$total + $late}]
    incr count
  }
  return [expr {$total / $count}]
}
