source $::env(SCRIPTS_DIR)/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline, rows and tracks
source $::env(LAYOUT_DIR)/2_floorplan_plan.tcl
source $::env(PLATFORM_DIR)/make_tracks.tcl

# bank field: the bank index in the instance name picks the site
set block [ord::get_db_block]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
  $inst getName
}]]
if {[llength $banks] != [dict size $bank_sites]} {
  puts "note: [llength $banks] of [dict size $bank_sites] banks are in the netlist"
}
foreach name $banks {
  if {![regexp {u_bank_(\d+)\.} $name -> index]} {
    error "bank $name has no index in its name"
  }
  lassign [dict get $bank_sites $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# queue table: word 0 in the lower macro
set tables [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TABLE_MACRO)} continue
  $inst getName
}]]
foreach name $tables index [lrange [dict keys $table_sites] 0 [expr {[llength $tables] - 1}]] {
  lassign [dict get $table_sites $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows leave the routing bands of the channels
proc cut_row {row boxes} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach band $boxes {
    lassign [lmap value $band {ord::microns_to_dbu $value}] x0 y0 x1 y1
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $x0 || $left >= $x1} {
        lappend kept $piece
        continue
      }
      if {$left < $x0} {
        lappend kept [list $left $x0]
      }
      if {$right > $x1} {
        lappend kept [list $x1 $right]
      }
    }
    set pieces $kept
  }
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} return

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set first [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    set count [expr {($right - $first) / $site_width}]
    if {$count < 10} continue
    odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $count $site_width
    incr index
  }
}
if {[info exists routing_bands]} {
  foreach row [$block getRows] {
    cut_row $row $routing_bands
  }
}

# keep-outs and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
# Logic that drifts into the channels takes the tracks that the bank buses need. A density cap
# leaves room for the read and address registers that belong at the bank pins, and soft
# blockages keep all but repair buffers out.
switch $::env(CHANNEL_BLOCKAGE) {
  density {
    if {$::env(CHANNEL_DENSITY) > 0} {
      foreach box $channel_boxes {
        create_blockage -region $box -max_density $::env(CHANNEL_DENSITY)
      }
    }
  }
  soft {
    foreach box $channel_boxes {
      create_blockage -region $box -soft
    }
  }
  none {}
  default {
    error "CHANNEL_BLOCKAGE $::env(CHANNEL_BLOCKAGE) is none of density, soft and none"
  }
}
if {$::env(CHANNEL_MOUTH_BLOCKAGES)} {
  foreach box $channel_mouths {
    create_blockage -region $box -soft
  }
}

source $::env(SCRIPTS_DIR)/pdn.tcl

source $::env(LAYOUT_DIR)/2_floorplan_pins.tcl

report_design_area
save_stage 2_floorplan
