set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ECO_FROM)
set out $::env(ECO_ROUND_DIR)
set reports $out/reports
set first_round [expr {$::env(ECO_ROUND) == 1}]

# The first round starts from stepping A's routed database, each later round from the one before.
# Each reads parasitics extracted from its start as the sign-off extracts them.
read_db $from/6_final.odb
if {$first_round} {
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(STEPPING_B_DIR)/stepping_a.v
}
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
add_shift_mode
set scenes {slow ss fast ff shift_slow ss shift_fast ff}
foreach {scene corner} $scenes {
  read_spef -corner $scene $::env(ECO_PARASITICS)/6_final_$corner.spef
}
set block [ord::get_db_block]

proc worst_slack {scene side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end -digits 3}
  set worst ""
  foreach {- slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Transitions are judged with the scan controls free, as in stepping A, so that their buffer
# trees are held to the limit as well.
proc report_figures {label} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set pins [regexp -all -line {\(VIOLATED\)$} $text]
  set worst 0
  foreach {- slack} [regexp -all -line -inline {^\S+\s+[\d.]+\s+[\d.]+\s+(-[\d.]+) \(VIOLATED\)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  puts "$label: transition misses $pins pins, worst $worst ns over the limit"
  set clean [expr {$pins == 0}]
  foreach {scene -} $::scenes {
    set setup [worst_slack $scene max]
    set hold [worst_slack $scene min]
    puts "$label: $scene setup $setup hold $hold"
    set clean [expr {$clean && $setup >= 0 && $hold >= 0}]
  }
  return $clean
}

# A later round whose start meets every limit keeps the round before as the result.
if {[report_figures "before"] && !$first_round} {
  set counts [open $reports/eco_counts.txt w]
  puts $counts "touched 0"
  close $counts
  exit
}

# frozen: every flop, the clock gates and buffers from each clock source to its sinks, the macros
set flops [all_registers -edge_triggered -cells]
set_dont_touch $flops
set frozen_flops [dict create]
foreach flop $flops {
  dict set frozen_flops [[sta::sta_to_db_inst $flop] getName] 1
}
set tree_nets {}
set tree_cells [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set outputs {}
    set drives_clock 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
        if {[[$output getNet] getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
    }
    if {[dict exists $frozen_flops [$inst getName]] && !$drives_clock} continue
    dict set tree_cells [$inst getName] 1
    lappend queue {*}$outputs
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells [dict keys $tree_cells]]
puts "frozen: [llength $flops] registers, clock tree of [dict size $tree_cells] cells on [llength $tree_nets] nets"

# every cell of stepping A, fill and taps aside, and the pins of every net at the start of the round
proc physical_only {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [cell_state [$iterm getInst]]
  }
  return [lsort $pins]
}
set cells_file $::env(STEPPING_B_DIR)/stepping_a_cells.txt
if {$first_round} {
  set stepping_a [dict create]
  foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    dict set stepping_a [$inst getName] [cell_state $inst]
  }
  set file [open $cells_file w]
  puts $file $stepping_a
  close $file
}
set file [open $cells_file]
set stepping_a [read $file]
close $file
set round_cells [dict create]
foreach inst [$block getInsts] {
  dict set round_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_state $net]
}

remove_fillers
global_route -start_incremental

# transition: sizing and buffering on the nets over the limit
# Logic is kept as it is, since the equivalence and the frozen logic allow sizes and buffers only.
set_opt_config -keep_logic 1 -copy_registers off
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_figures "after transition"

# hold at the wider uncertainty, both modes
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_remap -skip_cell_moves
report_figures "after hold"

# setup, without new logic or moves of the cells that stay
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_remap -skip_gate_cloning \
  -skip_buffer_removal -skip_cell_moves -skip_last_gasp
report_figures "after setup"

# Unchanged cells are locked while the legalizer runs, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq [[$inst getMaster] getName]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# new wires for every net whose pins changed, moved or were resized
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_state $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "nets to route again: $touched"

# The global router counts the wires that stay as full, so repaired nets through the channel
# mouths west of the bank field got guides round a bank, up to 2 mm long, and missed the slew
# limit. Without a capacity limit the guides stay direct and the detailed router finds the tracks.
global_route -end_incremental -infinite_cap
if {$touched > 0} {
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1

  # antennas on the new wires
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [check_antennas -report_file $reports/eco_antennas_$pass.rpt]
    puts "antenna violations, pass $pass: $violations"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT) -verbose 1
  }
}
source $::env(SCRIPTS_DIR)/pin_vias.tcl
remove_redundant_pin_vias
filler_placement $::env(FILL_CELLS)
global_connect

# checks of the finished layout
check_placement -verbose
puts "wiring faults: [check_wiring]"
drt::check_drc -output_file $reports/eco_final_drc.rpt
puts "antenna violations: [check_antennas -report_file $reports/eco_final_antennas.rpt]"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/eco_grid_$net.rpt
}

# cells added, resized and moved against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[physical_only $inst]} continue
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $stepping_a $name]} {
    incr added
    continue
  }
  set before [dict get $stepping_a $name]
  if {[lindex $before 0] ne $master} {
    incr resized
  } elseif {$before ne [cell_state $inst]} {
    incr moved
  }
}
set share [expr {100.0 * ($added + $resized + $moved) / [dict size $stepping_a]}]
set counts [open $reports/eco_counts.txt w]
puts $counts "stepping_a [dict size $stepping_a]"
puts $counts "touched $touched"
puts $counts "added $added"
puts $counts "resized $resized"
puts $counts "moved $moved"
puts $counts [format "share_pct %.3f" $share]
close $counts
puts [format "eco: %d added, %d resized, %d moved of %d cells (%.2f%%)" $added $resized $moved [dict size $stepping_a] $share]

# extraction runs on the saved database in a later session, as for stepping A
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/6_final.v
