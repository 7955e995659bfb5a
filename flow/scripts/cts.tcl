source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_place
add_shift_mode
source $::env(SCRIPTS_DIR)/report.tcl

# The flow's wire values put the routed tree 0.3 ns later than foretold. The tree is built and
# its root delay measured on estimates from the slow corner's extraction rules instead.
if {[info exists ::env(CTS_ESTIMATE_TCL)]} {
  source $::env(CTS_ESTIMATE_TCL)
}
estimate_parasitics -placement

# trees for both clocks
# The SRAM clock pins stay on clk_sym, in the groups of their channels, so the trim below balances
# them with the registers.
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
source $::env(SCRIPTS_DIR)/clock_trunk.tcl
# The channel rows keep small leaf clusters and plain spacing, so that their trees take few
# tracks in the crowded channels and column gaps. clk_fab keeps the small clusters too.
clock_tree_synthesis {*}$::env(CTS_ARGS) -sink_clustering_max_diameter $::env(CLOCK_SMALL_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CLOCK_FIELD_NDR) -clk_nets $field_nets
clock_tree_synthesis {*}$::env(CTS_ARGS) -apply_ndr $::env(CTS_NDR) -clk_nets $group_nets
clock_tree_synthesis {*}$::env(CTS_ARGS) -sink_clustering_max_diameter $::env(CLOCK_SMALL_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR) -clk_nets $other_clock_nets
report_cts
estimate_parasitics -placement

# The clocks are propagated here, ahead of the constraints being read again, so that the arrivals
# are the tree's.
set ::clock_tree_built 1
set_propagated_clock [get_clocks {clk_sym clk_fab}]
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay

# group trim
# The tree builder grows each group's tree on its own, so groups with fewer or nearer sinks come
# out early. Delay cells ahead of each early group take its mean arrival to the latest group's,
# without passing it, and the size of the group's own buffer takes up the rest.
set group_sinks [dict create]
foreach group $tap_groups {
  set output [get_pins -of_objects [get_cells -of_objects $group] -filter "direction == output"]
  dict set group_sinks $group [clock_sinks [get_nets -of_objects $output]]
}
proc allowance {group} {
  if {[dict exists $::group_allowances $group]} {
    return [dict get $::group_allowances $group]
  }
  return 0.0
}
proc group_arrivals {} {
  set arrivals [dict create]
  dict for {group sinks} $::group_sinks {
    dict set arrivals $group [mean_arrival $sinks]
  }
  return $arrivals
}
set arrivals [group_arrivals]
puts "clk_sym groups: mean arrivals [format %.3f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.3f [tcl::mathfunc::max {*}[dict values $arrivals]]] ns"
dict for {group arrival} $arrivals {
  puts "clk_sym group [get_full_name $group] at [pin_location $group]: [llength [dict get $group_sinks $group]] sinks, [format %.3f $arrival] ns"
}

# Delay cells go only where they stay short of the latest group. The target stays where that group
# was first, because every change on a tap moves the other groups on it a little.
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set trim_cells [dict create $::env(CTS_ROOT_DELAY_CELL) $::env(CLOCK_TRIM_DELAY_STEP) \
  $::env(CTS_ROOT_TRIM_CELL) $::env(CLOCK_TRIM_STEP)]
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
  set trimmed 0
  dict for {group arrival} $arrivals {
    set aim [expr {$target - [allowance $group]}]
    dict for {cell step} $trim_cells {
      if {$aim - $arrival > $step} {
        set group_driver [get_cells -of_objects $group]
        unset_dont_touch $group_driver
        set buffer [insert_buffer -buffer_cell $cell -load_pins $group -location [pin_location $group] \
          -buffer_name clk_sym_trim -net_name clk_sym_trim]
        set_dont_touch [list $buffer $group_driver]
        incr trimmed
        break
      }
    }
  }
  if {!$trimmed} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [group_arrivals]
}

# Each group buffer then takes the cell that brings its group nearest the latest. The groups share
# their tap, so the choice is made again once the others have changed.
for {set round 1} {$round <= 3} {incr round} {
  dict for {group sinks} $group_sinks {
    set group_driver [get_cells -of_objects $group]
    unset_dont_touch $group_driver
    set aim [expr {$target - [allowance $group]}]
    set best [list [expr {abs($aim - [dict get $arrivals $group])}] [get_property $group_driver ref_name]]
    set sizes $::env(CLOCK_GROUP_SIZES)
    if {[get_property [lindex [get_lib_cells -of_objects $group_driver] 0] is_inverter]} {
      set sizes $::env(CLOCK_GATE_DRIVER_SIZES)
    }
    foreach cell $sizes {
      replace_cell $group_driver $cell
      set error [expr {abs($aim - [mean_arrival $sinks])}]
      if {$error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    replace_cell $group_driver [lindex $best 1]
    set_dont_touch $group_driver
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [group_arrivals]
}
puts "clk_sym groups after trim: mean arrivals [format %.3f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.3f [tcl::mathfunc::max {*}[dict values $arrivals]]] ns"

# root delay
# Should the tree come out short of the insertion window that the top level balances against, delay
# cells between the pin and the root move every sink alike, so skew stays as built. The estimate
# counts the modelled driver at the pin.
set target $::env(CTS_INSERTION_TARGET)
set port_net [get_nets -of_objects [get_ports clk_sym]]
lassign [[[ord::get_db_block] findBTerm clk_sym] getFirstPinLocation] found pin_x pin_y
set location [list [expr {[ord::dbu_to_microns $pin_x] + 20}] [ord::dbu_to_microns $pin_y]]
set mean [mean_insertion clk_sym]
set inserted {}
foreach {cell step} [list $::env(CTS_ROOT_DELAY_CELL) 0.6 $::env(CTS_ROOT_TRIM_CELL) 0.1] {
  while {$target - $mean > 0.75 * $step && [llength $inserted] < 8} {
    insert_buffer -net $port_net -buffer_cell $cell -buffer_name clk_sym_root_delay \
      -net_name clk_sym_root_delay -location $location
    lappend inserted $cell
    estimate_parasitics -placement
    set step [expr {[mean_insertion clk_sym] - $mean}]
    set mean [expr {$mean + $step}]
  }
}
puts "clk_sym: root delay cells {$inserted}, mean insertion delay [format %.3f $mean] ns at the slow corner"

# repair goes on with the flow's wire values and the constraints' derates, as in the later stages
source $::env(PLATFORM_DIR)/setRC.tcl

# port budgets follow the tree
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_stage_timing "after the tree"

# limits with the scan controls free, so that their buffer trees are repaired too; then setup,
# and hold in both modes
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing "after repair"
report_clock_latency -clock clk_sym -scenes slow -digits 3
report_clock_latency -clock clk_fab -scenes slow -digits 3
save_stage 5_1_cts
