foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set reports $::env(ROUTE_REPORTS)
file mkdir $reports

# supply nets keep their wiring, and the scratch DEF cannot route them
proc supply_net {name} {
  set net [[ord::get_db_block] findNet $name]
  expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}
}

# violations of a DRC report by the changed nets they touch, and the held nets beside them
proc count_violations {report changed} {
  set on_changed 0
  set held_alone 0
  set neighbours {}
  set places {}
  set touched 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {$touched} {
        lappend places "$layer $x1 $y1 $x2 $y2"
      }
      continue
    }
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} {
      continue
    }
    set touched 0
    set others {}
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string map {\\ {}} [string range $source 4 end]]
      if {[dict exists $changed $name]} {
        set touched 1
      } elseif {![supply_net $name]} {
        lappend others $name
      }
    }
    if {$touched} {
      incr on_changed
      foreach name $others {
        dict set neighbours $name 1
      }
    } else {
      incr held_alone
    }
  }
  close $file
  return [list $on_changed $held_alone [dict keys $neighbours] $places]
}

# check of the spliced DEF, with every net regular and drawn as it will be streamed
if {[info exists ::env(ROUTE_CHECK_DEF)]} {
  read_def $::env(ROUTE_CHECK_DEF)
  set changed {}
  set file [open $::env(ROUTE_CHANGED_NETS)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  close $file
  drt::check_drc -output_file $reports/6_route_check.rpt
  lassign [count_violations $reports/6_route_check.rpt $changed] on_changed held_alone neighbours
  puts "spliced DEF: violations on changed nets: $on_changed"
  puts "spliced DEF: violations among held nets alone: $held_alone"
  if {$on_changed > 0} {
    error "the spliced DEF has $on_changed violations on changed nets"
  }
} else {
  read_def $::env(ROUTE_SCRATCH_DEF)
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set changed [string map {\\ {}} [$net getName]] 1
    }
  }
  puts "changed nets: [dict size $changed]"

  # global routes of the changed nets over the held wiring
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $reports/6_route_congestion.rpt

  # Antennas are repaired with bridges alone, because a metal-only change can add no diode. The
  # global repair only marks them, and the detailed router draws the bridges.
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

  # every other net is special, so the router takes its wiring as fixed metal
  # Each call ends after ROUTE_END_ITER iterations: on a few violations walled in by held wires the
  # router's later iterations gained nothing for minutes (13 minutes on 5 violations in the third
  # round of attempt s1, runs/23_a1_drive.rst), where the next round frees the held nets beside them.
  # The router stops a call once its count falls too slowly, and a further call goes on from its
  # wires, so it is called again while the changed nets keep violations and the count falls by a
  # quarter or more (at least 2), and more than ROUTE_LEAVE are left. A slower fall, or a few
  # violations, leaves the rest to the next round, which routes the held neighbours of the
  # violations again and clears them sooner than more calls do.
  set last -1
  for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
    detailed_route -output_drc $reports/6_route_drc.rpt -bridge_antennas -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
    lassign [count_violations $reports/6_route_drc.rpt $changed] on_changed held_alone neighbours places
    puts "detailed route call $call: $on_changed violations on changed nets, $held_alone among held nets alone"
    if {$on_changed <= $::env(ROUTE_LEAVE) || ($last >= 0 && $last - $on_changed < max(2, $last / 4))} {
      break
    }
    set last $on_changed
  }

  write_def $::env(ROUTE_ROUTED_DEF)

  # held nets beside the violations, for the next round
  # Violations among held nets alone are not counted. They come from the widened wires of the
  # non-default rules, which overlap their neighbours' vias and pins in the scratch DEF only.
  set file [open $::env(ROUTE_NEIGHBOURS) w]
  foreach name [lsort $neighbours] {
    puts $file $name
  }
  close $file
  set file [open $::env(ROUTE_PLACES) w]
  foreach place $places {
    puts $file $place
  }
  close $file

  # Antenna faults left on changed nets go to the layout step, which ties spare diodes to them.
  set antennas [check_antennas -report_file $reports/6_route_antennas.rpt]
  set input [open $reports/6_route_antennas.rpt]
  set file [open $::env(ROUTE_ANTENNA_NETS) w]
  set antenna_nets 0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name] && [dict exists $changed [string map {\\ {}} $name]]} {
      puts $file $name
      incr antenna_nets
    }
  }
  close $file
  close $input
  puts "router violations on changed nets: $on_changed"
  puts "router violations among held nets alone: $held_alone"
  puts "held neighbours of violations: [llength $neighbours]"
  puts "antenna violations: $antennas, on $antenna_nets changed nets"
  if {$on_changed > 0} {
    error "the changed nets are not routed clean"
  }
}
