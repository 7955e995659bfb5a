source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_spares

set block [ord::get_db_block]

# clock source of a net, followed back through buffers, inverters and clock gates
set sources [dict create]
proc clock_source {net} {
  global sources
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set input [$inst findITerm A]
    } else {
      error "[$inst getName] ($master) drives the clock net $name"
    }
    if {[$input getNet] ne "NULL"} {
      set source [clock_source [$input getNet]]
    }
  }
  dict set sources $name $source
  return $source
}

# scan flops by clock, with their places
set domains [dict create clk_sym {} clk_fab {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {![dict exists $domains $source]} {
    error "[$inst getName]: clocked from '$source', which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $source [list $inst $x $y]
}

# serpentine over bands of rows, west to east and back, which splits the flops into regions
set band [expr {int(40.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {flops band} {
  set keyed [lmap flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $flop
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# inside a chain, from its first flop on to the nearest flop not yet taken
proc nearest_walk {flops} {
  set walk [list [lindex $flops 0]]
  set left [lrange $flops 1 end]
  lassign [lindex $flops 0] - x y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend walk $flop
    set left [lreplace $left $best $best]
    lassign $flop - x y
  }
  return $walk
}

foreach clock {clk_sym clk_fab} {
  if {[llength [dict get $domains $clock]] == 0} {
    error "no flop is clocked from $clock"
  }
}
set sym_order [serpentine [dict get $domains clk_sym] $band]
set fab_order [serpentine [dict get $domains clk_fab] $band]

# chains 0 to 14 take equal runs of the symbol clock's order, chain 15 the fabric clock
set chain_count 15
set total [llength $sym_order]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $sym_order $first $last]
}
lappend chains $fab_order
set chains [lmap chain $chains {
  lmap flop [nearest_walk $chain] {lindex $flop 0}
}]

# A chain must not end on a synchronizer's first stage, and its last flop must not already
# drive a port. The nearest fit flop before the end moves to the end.
proc fit_to_end {inst} {
  if {[string match "*first_stage*" [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}
set chains [lmap chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && ![fit_to_end [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "no flop can end a chain"
  }
  set chosen [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $chosen]
}]

# the tie cells that held scan_out low go once the ports are driven
set removed 0
proc remove_undriven_ties {net} {
  global removed
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {__(conb|buf|clkbuf)_} [[$driver getMaster] getName]]} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs [lmap iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $driver
  incr removed
  foreach input $inputs {
    remove_undriven_ties $input
  }
}

# stitch
set scan_enable [$block findNet scan_en]
set lengths {}
set wire 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  set previous_box [$scan_in getBBox]
  set chain_wire 0
  foreach inst [lindex $chains $k] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set scan_select [$inst findITerm SCE]
    if {[$scan_select getNet] ne $scan_enable} {
      $scan_select disconnect
      $scan_select connect $scan_enable
    }
    set box [$inst getBBox]
    incr chain_wire [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
    set previous_box $box
    set previous [[$inst findITerm Q] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    remove_undriven_ties $tie
  }
  $scan_out connect $previous
  lappend lengths [llength [lindex $chains $k]]
  incr wire $chain_wire
  puts [format "chain %2d %-8s %5d flops %8.0f um" $k [expr {$k < $chain_count ? "clk_sym" : "clk_fab"}] \
    [llength [lindex $chains $k]] [expr {$chain_wire / double([$block getDbUnitsPerMicron])}]]
}

# balance of the symbol clock's chains
set sym_lengths [lrange $lengths 0 end-1]
set shortest [tcl::mathfunc::min {*}$sym_lengths]
set longest [tcl::mathfunc::max {*}$sym_lengths]
puts [format "scan chains: %d flops, clk_sym chains %d to %d, clk_fab chain %d, chain wire %.0f um" \
  [tcl::mathop::+ {*}$lengths] $shortest $longest [lindex $lengths end] \
  [expr {$wire / double([$block getDbUnitsPerMicron])}]]
puts "scan_out ties removed: $removed cells"
if {$longest > 1.1 * $shortest} {
  error "clk_sym chains differ by more than 10%"
}

set file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
foreach chain $chains {
  puts $file [join [lmap inst $chain {$inst getName}] " "]
}
close $file

save_stage 4_1_stitch
write_verilog $::env(LAYOUT_DIR)/4_1_stitch.v
