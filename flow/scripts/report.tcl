proc report_stage_timing {label} {
  puts "timing $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# mean clock arrival over a clock's register and macro clock pins
# Early and late arrivals are averaged, which takes the derates out as the clock report does. The
# port's modelled driver is included, because its delay lands on the first wire.
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} continue
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$total / $count}]
}
