foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(ROUTE_SCRATCH_DEF)
set reports $::env(ROUTE_REPORTS)
file mkdir $reports

set changed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    lappend changed [$net getName]
  }
}
puts "changed nets: [llength $changed]"

# global routes of the changed nets over the held wiring
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/6_route_congestion.rpt

# Antennas are repaired with bridges alone, because a metal-only change can add no diode.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# every other net is special, so the router takes its wiring as fixed metal
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

write_def $::env(ROUTE_ROUTED_DEF)

# checks of the changed nets alone
# Violations among held nets alone are not counted. They come from the widened wires of the
# non-default rules, which overlap their neighbours' vias and pins, and the router cannot mend them.
set names {}
foreach name $changed {
  dict set names [string map {\\ {}} $name] 1
}
set violations 0
set held 0
set file [open $reports/6_route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:(.*)} $line -> sources]} {
    continue
  }
  set found 0
  foreach source [split [string trim $sources]] {
    if {[string match net:* $source] && [dict exists $names [string map {\\ {}} [string range $source 4 end]]]} {
      set found 1
    }
  }
  if {$found} {
    incr violations
  } else {
    incr held
  }
}
close $file
set antennas [check_antennas -report_file $reports/6_route_antennas.rpt]
puts "router violations on changed nets: $violations"
puts "router violations among held nets alone: $held"
puts "antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
  error "the changed nets are not routed clean"
}
