source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_global

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix sky130_fd_sc_hd__

# bank columns and rows
set macro_boxes {}
set columns [dict create]
set bank_rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
  dict set columns [$box xMin] [$box xMax]
  dict set bank_rows [$box yMin] [list [$box yMax] [$inst getOrient]]
}
if {[dict size $columns] < 2 || [dict size $bank_rows] < 2} {
  error "no bank field: [dict size $columns] columns and [dict size $bank_rows] rows of $::env(BANK_MACRO)"
}
set column_edges [lsort -integer [dict keys $columns]]
set field_west [lindex $column_edges 0]
set field_east [dict get $columns [lindex $column_edges end]]
set gaps {}
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
  lappend gaps [expr {([dict get $columns $left] + $right) / 2}]
}

# read channels: R0 puts a bank's read edge to the north, MX to the south
set row_edges [lsort -integer [dict keys $bank_rows]]
set channels {}
for {set index 0} {$index < [llength $row_edges]} {incr index} {
  set bottom [lindex $row_edges $index]
  lassign [dict get $bank_rows $bottom] top orient
  if {$orient eq "R0"} {
    set next [lindex $row_edges [expr {$index + 1}]]
    set channel [list $top [expr {$next eq "" ? [$core yMax] : $next}]]
  } else {
    set previous [expr {$index == 0 ? "" : [lindex [dict get $bank_rows [lindex $row_edges [expr {$index - 1}]]] 0]}]
    set channel [list [expr {$previous eq "" ? [$core yMin] : $previous}] $bottom]
  }
  if {$channel ni $channels} {
    lappend channels $channel
  }
}
set channels [lsort -integer -index 0 $channels]
puts [format "bank field x %.2f to %.2f um, column gaps at %s um, read channels %s um" \
  [expr {double($field_west) / $units}] [expr {double($field_east) / $units}] \
  [join [lmap x $gaps {format %.2f [expr {double($x) / $units}]}] ", "] \
  [join [lmap channel $channels {format "%.2f to %.2f" {*}[lmap y $channel {expr {double($y) / $units}}]}] ", "]]

# logic area and centroid of each tile
# Taps, fill, antenna diodes and macros carry no logic, so only plain core cells count.
set tile [expr {round($::env(SPARE_TILE) * $units)}]
set tiles [dict create]
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] sum sum_x sum_y
  } else {
    lassign {0.0 0.0 0.0} sum sum_x sum_y
  }
  dict set tiles $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  lappend logic $x $y
  set cell_area [expr {$cell_area + $area}]
}

# clusters: one at the centroid of each tile with enough logic
set clusters {}
set counts [dict create w 0 e 0 f 0]
proc add_cluster {kind x y region} {
  global clusters counts
  set letter [string index $kind 0]
  lappend clusters [list [format "spare_%s%02d" $letter [dict get $counts $letter]] $kind $x $y $region]
  dict incr counts $letter
}
proc region_of {x} {
  expr {$x < $::field_west ? "west" : ($x > $::field_east ? "east" : "field")}
}
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $tiles]]] {
  lassign [dict get $tiles $key] area sum_x sum_y
  lassign $key column row
  set x0 [expr {[$core xMin] + $column * $tile}]
  set y0 [expr {[$core yMin] + $row * $tile}]
  set tile_area [expr {double(min($x0 + $tile, [$core xMax]) - $x0) * (min($y0 + $tile, [$core yMax]) - $y0)}]
  if {$area < $::env(SPARE_DENSITY) / 100.0 * $tile_area} continue
  set x [expr {round($sum_x / $area)}]
  set y [expr {round($sum_y / $area)}]
  add_cluster [expr {$x < $field_west ? "west" : "east"}] $x $y [region_of $x]
}

# The field's logic is too thin for the tile rule, so each read channel gets clusters at its two
# mouths and where it crosses each column gap.
foreach channel $channels {
  set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  foreach x [concat $field_west $gaps $field_east] {
    add_cluster field $x $y field
  }
}

# free row pieces: rows less the macros and their halos
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set kept [list [list [$box xMin] [$box xMax]]]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {[$box yMax] <= $y0 - $halo || [$box yMin] >= $y1 + $halo} continue
    set cut {}
    foreach piece $kept {
      lassign $piece left right
      if {$right <= $x0 - $halo || $left >= $x1 + $halo} {
        lappend cut $piece
        continue
      }
      if {$left < $x0 - $halo} {
        lappend cut [list $left [expr {$x0 - $halo}]]
      }
      if {$right > $x1 + $halo} {
        lappend cut [list [expr {$x1 + $halo}] $right]
      }
    }
    set kept $cut
  }
  set site [[$row getSite] getWidth]
  foreach piece $kept {
    lassign $piece left right
    set left [expr {[$box xMin] + ($left - [$box xMin] + $site - 1) / $site * $site}]
    set right [expr {[$box xMin] + ($right - [$box xMin]) / $site * $site}]
    lappend pieces [list [$box xMin] [$box yMin] [$box yMax] $left $right [$row getOrient] $site]
  }
}

# cluster contents from the settings, flops first
proc contents {kind} {
  set cells {}
  foreach {count cell} $::env(SPARE_[string toupper $kind]) {
    lappend cells {*}[lrepeat $count $cell]
  }
  return $cells
}

# Each cell goes to the free place nearest the centroid, on either side of the cells already in
# a row, so a cluster grows as a compact block. A site is left between cells, since the ties
# need one (npc.2) and legalization has room then.
set window [expr {150 * $units}]
set kind_count [dict create]
set placed_area [dict create]
foreach cell [concat [contents west] [contents east] [contents field] conb_1] {
  dict set kind_count $cell 0
  dict set placed_area $cell 0.0
}
foreach cluster $clusters {
  lassign $cluster name kind cx cy region
  set near [lmap piece $pieces {
    lassign $piece origin bottom top left right
    if {abs(($bottom + $top) / 2 - $cy) > $window} continue
    set piece
  }]
  set ends [lrepeat [llength $near] {}]

  set flops_tie [odb::dbInst_create $block [$db findMaster ${prefix}conb_1] ${name}_tie_flops]
  set gates_tie [odb::dbInst_create $block [$db findMaster ${prefix}conb_1] ${name}_tie_gates]
  set low_flops [odb::dbNet_create $block ${name}_low_flops]
  set low_gates [odb::dbNet_create $block ${name}_low_gates]
  [$flops_tie findITerm LO] connect $low_flops
  [$gates_tie findITerm LO] connect $low_gates

  set insts {}
  set made {}
  foreach cell [contents $kind] {
    set master [$db findMaster $prefix$cell]
    if {$master eq "NULL"} {
      error "no master $prefix$cell"
    }
    set inst [odb::dbInst_create $block $master ${name}_${cell}_[llength [lsearch -all -exact $made $cell]]]
    lappend made $cell
    set low [expr {[string match "df*" $cell] ? $low_flops : $low_gates}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      $iterm connect $low
    }
    lappend insts $inst
  }
  lappend insts $flops_tie $gates_tie

  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    for {set k 0} {$k < [llength $near]} {incr k} {
      lassign [lindex $near $k] origin bottom top left right orient site
      if {$right - $left < $width} continue
      set options {}
      if {[lindex $ends $k] eq {}} {
        set x [expr {$origin + round(double($cx - $width / 2 - $origin) / $site) * $site}]
        lappend options [expr {max($left, min($x, $right - $width))}]
      } else {
        lassign [lindex $ends $k] low_end high_end
        if {$high_end + $site + $width <= $right} {
          lappend options [expr {$high_end + $site}]
        }
        if {$low_end - $site - $width >= $left} {
          lappend options [expr {$low_end - $site - $width}]
        }
      }
      foreach x $options {
        set cost [expr {abs($x + $width / 2 - $cx) + abs(($bottom + $top) / 2 - $cy)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $k $x]
        }
      }
    }
    if {$best eq {}} {
      error "$name: no free row within [expr {$window / $units}] um for [$inst getName]"
    }
    lassign $best k x
    lassign [lindex $near $k] origin bottom top left right orient site
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus PLACED
    if {[lindex $ends $k] eq {}} {
      lset ends $k [list $x [expr {$x + $width}]]
    } else {
      lassign [lindex $ends $k] low_end high_end
      lset ends $k [list [expr {min($low_end, $x)}] [expr {max($high_end, $x + $width)}]]
    }

    set cell [string range [[$inst getMaster] getName] [string length $prefix] end]
    dict incr kind_count $cell
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
    dict set placed_area $cell [expr {[dict get $placed_area $cell] + $area}]
  }

  # Repair must neither size nor buffer a spare. The flops stay free until the clock tree is
  # built, because the tree builder stops on a dont_touch flop (ODB-0370).
  foreach inst $insts {
    if {![string match "${prefix}df*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_flops setDoNotTouch 1
  $low_gates setDoNotTouch 1
}

# clusters by region and kind
puts "spare clusters     west   east  field  total"
set cluster_regions [lmap cluster $clusters {list [lindex $cluster 4] [lindex $cluster 1]}]
foreach region {west field east} {
  set row [lmap kind {west east field} {llength [lsearch -all -exact $cluster_regions [list $region $kind]]}]
  puts [format "  %-12s %6d %6d %6d %6d" $region {*}$row [tcl::mathop::+ {*}$row]]
}

# cells by kind
set spare_area 0.0
puts "spare cells         count  area (um2)"
foreach cell [dict keys $kind_count] {
  puts [format "  %-16s %6d %11.1f" $cell [dict get $kind_count $cell] [dict get $placed_area $cell]]
  set spare_area [expr {$spare_area + [dict get $placed_area $cell]}]
}
set cell_area [expr {$cell_area / $units / $units}]
puts [format "spare total: %d clusters, %d cells, %.1f um2, %.2f%% of %.0f um2 of cells with the spares" \
  [llength $clusters] [tcl::mathop::+ {*}[dict values $kind_count]] $spare_area \
  [expr {100 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]

# distance from each logic cell to its nearest cluster, by region
set distances [dict create west {} field {} east {}]
set cluster_x [lmap cluster $clusters {lindex $cluster 2}]
set cluster_y [lmap cluster $clusters {lindex $cluster 3}]
foreach {x y} $logic {
  set nearest inf
  foreach cx $cluster_x cy $cluster_y {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  dict lappend distances [region_of $x] [expr {$nearest / $units}]
}
puts "distance to the nearest cluster at global placement (um)"
puts "  region        cells    p95     max"
dict for {region values} $distances {
  if {![llength $values]} continue
  set values [lsort -real $values]
  set p95 [lindex $values [expr {int(0.95 * ([llength $values] - 1))}]]
  puts [format "  %-12s %6d %7.0f %7.0f" $region [llength $values] $p95 [lindex $values end]]
}

save_stage 4_1_spares
