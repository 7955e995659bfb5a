set block [ord::get_db_block]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set group_cell $::env(CLOCK_GROUP_CELL)
set group_inverter $::env(CLOCK_GATE_DRIVER)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# register and macro clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
          || [llength [get_pins -quiet [get_full_name $cell]/GCLK]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# bank field and the channel that the clock pin faces
set field_west Inf
set field_east 0
set rows [dict create]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
  set box [$inst getBBox]
  set field_west [expr {min($field_west, [microns [$box xMin]])}]
  set field_east [expr {max($field_east, [microns [$box xMax]])}]
  dict set rows [microns [$box yMin]] [microns [$box yMax]]
  dict set columns [microns [$box xMin]] [microns [$box xMax]]
}
set column_lefts [lsort -real [dict keys $columns]]
set column_edges [list $field_west $field_east]
foreach left [lrange $column_lefts 1 end] previous [lrange $column_lefts 0 end-1] {
  lappend column_edges [expr {([dict get $columns $previous] + $left) / 2}]
}
set column_edges [lsort -real $column_edges]
lassign [[$block findBTerm clk_sym] getFirstPinLocation] found pin_x pin_y
set pin_x [microns $pin_x]
set pin_y [microns $pin_y]
set channel_y $pin_y
set row_bottoms [lsort -real [dict keys $rows]]
set channel_floor [microns [[$block getCoreArea] yMin]]
set channel_centers {}
foreach lower $row_bottoms {
  lappend channel_centers [expr {($channel_floor + $lower) / 2}]
  set channel_floor [dict get $rows $lower]
}
lappend channel_centers [expr {($channel_floor + [microns [[$block getCoreArea] yMax]]) / 2}]
foreach lower [lrange $row_bottoms 0 end-1] upper [lrange $row_bottoms 1 end] {
  set floor [dict get $rows $lower]
  if {$pin_y >= $floor && $pin_y <= $upper} {
    set channel_y [expr {($floor + $upper) / 2}]
  }
}

# clock gates to the middle of their registers
# The placer leaves the gates near the enable logic, up to a lane's height away from their
# registers, and the gated trees then reach the far end of the lane late.
set port_net [get_nets -of_objects [get_ports clk_sym]]
set gates {}
foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
  set gate [get_cells -of_objects $pin]
  set output [get_pins -quiet [get_full_name $gate]/GCLK]
  if {![llength $output]} continue
  lappend gates $pin
  lassign [centroid [clock_sinks [get_nets -of_objects $output]]] x y
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# sink groups: the west and east regions, and each channel of the bank field apart
# A field group's tree then stays in its channel, between the same two rows of macros, and is not
# routed round them. A channel is cut at the column gaps. The registers in the gaps and the SRAM
# clock pins join the channel nearest them, and a channel's part with too few sinks for the tree
# builder to buffer joins the largest other part of its channel.
proc field_part {x y} {
  set channel 0
  set nearest Inf
  foreach center $::channel_centers {
    if {abs($y - $center) < $nearest} {
      set nearest [expr {abs($y - $center)}]
      set part $channel
    }
    incr channel
  }
  set column 0
  foreach column_west [lrange $::column_edges 1 end] {
    if {$x < $column_west} {
      break
    }
    incr column
  }
  return channel$part.column$column
}

# H-tree nodes
# The west and east nodes stand in the middle of the west and east regions, clear of the channel
# mouths, and the centre lies midway between them. The west half therefore doubles back along the
# channel, and every node is as far from the pin as its east twin.
set core [$block getCoreArea]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set west_x [expr {([microns [$core xMin]] + $field_west) / 2}]
set east_x [expr {($field_east + [microns [$core xMax]]) / 2}]
set center_x [expr {($west_x + $east_x) / 2}]
set root [list [expr {$pin_x + $::env(CLOCK_ROOT_OFFSET)}] $channel_y]
set center [list $center_x $channel_y]
set half_height [expr {($core_north - $core_south) / 2}]

# An inverter before the given pins. insert_buffer takes buffers only, and a clock inverter is
# about twice as fast as a clock buffer of the same drive at the slow corner.
proc insert_inverter {pins location {cell ""} {prefix clk_sym_trunk}} {
  if {$cell eq ""} {
    set cell $::trunk_cell
  }
  set master [[ord::get_db] findMaster $cell]
  set source [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set name ${prefix}_[incr ::trunk_count]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${prefix}_net_$::trunk_count]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } else {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return [get_cells $name]
}

# inverters at equal steps from one point to the next, each driving the pins below it
proc run_trunk {pins from to {stages 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {!$stages} {
    set stages [trunk_stages $from $to]
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    lappend ::trunk_inverters [insert_inverter $pins [list $x $y]]
  }
}

proc trunk_stages {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STAGE))))}]
}

# one buffer for each group, beside the node that drives it
# The group buffers stand at their node, so the node drives short wires only, and the group trees
# reach out from there. Region groups are cut by height into parts of at most the group size, so
# that no group's tree is much deeper than the rest.
proc make_groups {pins node {nets group_nets}} {
  set groups [dict create]
  foreach pin $pins {
    lassign [pin_location $pin] x y
    if {$x < $::field_west} {
      dict lappend groups west [list $y $pin]
    } elseif {$x > $::field_east} {
      dict lappend groups east [list $y $pin]
    } else {
      dict lappend groups [field_part $x $y] [list $y $pin]
    }
  }
  foreach name [dict keys $groups] {
    set members [dict get $groups $name]
    if {[llength $members] >= $::env(CLOCK_GROUP_MIN_SINKS) || ![regexp {^(channel\d+)\.} $name found channel]} continue
    set largest ""
    foreach other [dict keys $groups $channel.*] {
      if {$other ne $name && ($largest eq "" || [llength [dict get $groups $other]] > [llength [dict get $groups $largest]])} {
        set largest $other
      }
    }
    if {$largest eq ""} continue
    dict lappend groups $largest {*}$members
    dict unset groups $name
  }
  dict for {name members} $groups {
    set members [lsort -real -index 0 $members]
    set parts [expr {int(ceil([llength $members] / double($::env(CLOCK_GROUP_SIZE))))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set part {}
      foreach member [lrange $members $first [expr {$first + $size - 1}]] {
        lappend part [lindex $member 1]
      }
      set buffer [insert_buffer -buffer_cell $::group_cell -load_pins $part -location $node \
        -buffer_name clk_sym_group -net_name clk_sym_group]
      lappend ::group_buffers $buffer
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      lappend ::tap_groups $input
      lappend ::$nets [get_full_name [get_nets -of_objects [lindex $part 0]]]
      if {$nets eq "field_nets"} {
        set reach [expr {abs([lindex [centroid $part] 1] - [lindex $node 1]) / 1000.0}]
        dict set ::group_allowances $input [expr {$::env(CLOCK_FIELD_ALLOWANCE) + $reach * $::env(CLOCK_FIELD_ALLOWANCE_MM)}]
      }
    }
  }
}

# branches north and south of a node, halving the span at each level down to the taps
proc run_branches {pins node span levels} {
  if {$levels == 0} {
    make_groups $pins $node
    return
  }
  lassign $node x y
  set south {}
  set north {}
  foreach pin $pins {
    if {[lindex [pin_location $pin] 1] < $y} {
      lappend south $pin
    } else {
      lappend north $pin
    }
  }
  set step [expr {$span / 2}]
  foreach part [list $south $north] sign {-1 1} {
    if {![llength $part]} continue
    set child [list $x [expr {$y + $sign * $step}]]
    run_trunk $part $node $child
    run_branches $part $child $step [expr {$levels - 1}]
  }
}

# trunk from the pin to the centre, then west and east along the channel
set trunk_inverters {}
set group_buffers {}
set tap_groups {}
set group_nets {}
set field_nets {}
set group_allowances [dict create]
set sinks [get_pins -of_objects $port_net -filter "direction == input"]
set trunk_count 0

# Every path from the pin to a tap passes the same number of inverters. The count is made even on
# the way to the centre, so that the taps carry the clock in its own polarity.
set branch_node [list $west_x $channel_y]
set path_stages [expr {[trunk_stages $center $branch_node] + 1}]
set span $half_height
for {set level 0} {$level < $::env(CLOCK_TAP_LEVELS)} {incr level} {
  set span [expr {$span / 2}]
  incr path_stages [trunk_stages $branch_node [list $west_x [expr {$channel_y + $span}]]]
}
set center_stages [trunk_stages $root $center]
if {($path_stages + $center_stages) % 2} {
  incr center_stages
}
run_trunk $sinks $root $root
run_trunk $sinks $root $center $center_stages

# The bank field's groups hang on one buffer at the centre, which reaches every channel through the
# column gaps and not through the crowded mouths of the write channels. They come out early and
# take delay in the trim. Their polarity there is the clock's own only if the centre ends an even
# count. Their trees route slower than estimated, the more so the further they run north or south
# through the column gaps, so the trim aims them early by an allowance for that run.
set field {}
set west {}
set east {}
foreach pin $sinks {
  lassign [pin_location $pin] x y
  if {[lsearch -exact $gates $pin] < 0 && $x >= $field_west && $x <= $field_east} {
    lappend field $pin
  } elseif {$x < $center_x} {
    lappend west $pin
  } else {
    lappend east $pin
  }
}
if {(1 + $center_stages) % 2} {
  error "clk_sym trunk: the centre drives the inverted clock"
}
insert_buffer -buffer_cell $group_cell -load_pins $field -location $center \
  -buffer_name clk_sym_field -net_name clk_sym_field
make_groups $field $center field_nets

# Each clock gate is driven by an inverter of its own from the west or east node, a level above
# the taps, because the gate and the groups behind it take longer than a group buffer and its tree.
# A gate's registers are cut by height into groups as well, each with a buffer at the gate, because
# the tree builder's trees for a whole lane came out from 1.1 to 1.6 ns from one lane to the next.
foreach pin $gates {
  set gate [get_cells -of_objects $pin]
  set members {}
  foreach sink [clock_sinks [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]] {
    lappend members [list [lindex [pin_location $sink] 1] $sink]
  }
  set members [lsort -real -index 0 $members]
  set parts [expr {int(ceil([llength $members] / double($::env(CLOCK_GATED_GROUP_SIZE))))}]
  set size [expr {int(ceil([llength $members] / double($parts)))}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set part {}
    foreach member [lrange $members $first [expr {$first + $size - 1}]] {
      lappend part [lindex $member 1]
    }
    set buffer [insert_buffer -buffer_cell $group_cell -load_pins $part -location [pin_location $pin] \
      -buffer_name clk_sym_gated -net_name clk_sym_gated]
    lappend group_buffers $buffer
    lappend tap_groups [get_pins -of_objects $buffer -filter "direction == input"]
    lappend group_nets [get_full_name [get_nets -of_objects [lindex $part 0]]]
  }
}
# The west half takes a twin of the centre's inverter, in parallel with it, so that neither drives
# both runs. One clkinv_16 took 0.63 ns into the two 1.4 mm runs and the field buffer.
set center_inverter [sta::sta_to_db_inst [lindex $trunk_inverters end]]
set center_input [[$center_inverter findITerm A] getNet]
set twin_name clk_sym_trunk_[incr trunk_count]
set twin [odb::dbInst_create $block [$center_inverter getMaster] $twin_name]
set twin_net [odb::dbNet_create $block clk_sym_trunk_net_$trunk_count]
$twin_net setSigType CLOCK
[$twin findITerm A] connect $center_input
[$twin findITerm Y] connect $twin_net
foreach pin $west {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $twin_net
}
$twin setLocation {*}[$center_inverter getLocation]
$twin setPlacementStatus PLACED
lappend trunk_inverters [get_cells $twin_name]

foreach part [list $west $east] x [list $west_x $east_x] {
  set node [list $x $channel_y]
  run_trunk $part $center $node
  set registers {}
  foreach pin $part {
    if {[lsearch -exact $gates $pin] >= 0} {
      set driver $group_inverter
      lassign [pin_location $pin] gate_x gate_y
      if {abs($gate_x - $x) + abs($gate_y - $channel_y) > $::env(CLOCK_GATE_DRIVER_REACH)} {
        set driver $::env(CLOCK_FAR_GATE_DRIVER)
      }
      lappend group_buffers [insert_inverter [list $pin] $node $driver clk_sym_gate]
    } else {
      lappend registers $pin
    }
  }
  run_branches $registers $node $half_height $::env(CLOCK_TAP_LEVELS)
}
# The west half's groups route earlier than the east's against the estimate, so the trim aims them
# late by CLOCK_WEST_ALLOWANCE (a negative allowance).
foreach input $tap_groups {
  if {[lindex [pin_location $input] 0] < $field_west} {
    dict set group_allowances $input $::env(CLOCK_WEST_ALLOWANCE)
  }
}
puts "clk_sym trunk: [llength $trunk_inverters] inverters, [llength $tap_groups] groups, [llength $gates] clock gates"

# The trunk keeps its place and cells, and its nets take the wider spacing on the clock layers. The
# group buffers are sized later, so they stay movable.
create_ndr -name clock_trunk -spacing $::env(CLOCK_TRUNK_SPACING) -width *1
foreach inverter $trunk_inverters {
  set net [get_nets -of_objects [get_pins -of_objects $inverter -filter "direction == output"]]
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
foreach buffer $group_buffers {
  [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] setSigType CLOCK
}
detailed_placement
foreach inverter $trunk_inverters {
  [sta::sta_to_db_inst $inverter] setPlacementStatus FIRM
}
set_dont_touch [concat $trunk_inverters $group_buffers]

# nets for the tree builder: the region and gated groups, and apart from them the field groups and
# the other clocks' pins
set other_clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    if {[get_full_name $port] ne "clk_sym"} {
      lappend other_clock_nets [get_full_name [get_nets -of_objects $port]]
    }
  }
}

# mean slow-corner arrival over pins, with the late derates lifted as in mean_insertion
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} continue
    set total [expr {$total + $late}]
    incr count
  }
  return [expr {$total / max($count, 1)}]
}
