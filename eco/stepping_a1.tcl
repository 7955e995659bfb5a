set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
# The layout tool's own Tcl has no library path, so tcllib is found where the system's Tcl finds it.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
set a1 $::env(A1_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(A1_STEP)

if {$step eq "map"} {
  read_db $::env(A1_START)/6_final.odb

  # stepping A's timing at ss, for the weights of the assignment
  read_sdc -mode func $::env(SDC_FILE)
  read_spef -corner slow $::env(A1_START)/6_final_ss.spef
} else {
  read_def $a1/6_route.def
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc straight {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

# unit of a cell: u_regs for u_regs.irq_status[3]$_DFF_PP0_
proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# pin changes, with the nets they touch
# Spare cells and tie nets are dont_touch, which forbids connecting them, so the flag is lifted
# for the change and set again after it.
set changed [dict create]
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] 1
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

# free spares by master: spare_<cluster>_<kind>_<i> with no output connected
set skipped $::env(A1_SKIP_SPARES)
if {[file exists $a1/blocked_spares.txt]} {
  set file [open $a1/blocked_spares.txt]
  lappend skipped {*}[read $file]
  close $file
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_fd_sc_hd__conb_1"} continue
  if {[$inst getName] in $skipped} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {$used && $master ne "sky130_fd_sc_hd__diode_2"} continue
  if {$master eq "sky130_fd_sc_hd__diode_2" && [[[$inst findITerm DIODE] getNet] getName] ne "spare_${cluster}_low_gates"} continue
  dict lappend free $master [list $inst $cluster {*}[center $inst]]
}

proc take_spare {master target} {
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    error "no free spare of $master is left"
  }
  set best -1
  set index 0
  foreach spare [dict get $::free $master] {
    set gap [distance [lrange $spare 2 3] $target]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set chosen $index
    }
    incr index
  }
  set spare [lindex [dict get $::free $master] $chosen]
  dict set ::free $master [lreplace [dict get $::free $master] $chosen $chosen]
  return $spare
}

proc cluster_net {cluster kind value} {
  if {$value == 0} {
    return [find_net spare_${cluster}_low_$kind]
  }
  set net [new_net spare_${cluster}_high_$kind]
  set tie [$::block findInst spare_${cluster}_tie_$kind]
  if {[[$tie findITerm HI] getNet] eq "NULL"} {
    rewire [$tie findITerm HI] $net
  }
  return $net
}

proc write_changed {path} {
  set file [open $path w]
  foreach name [lsort [dict keys $::changed]] {
    puts $file $name
  }
  close $file
}

if {$step eq "map"} {
  set file [open $a1/patch.json]
  set patch [json::json2dict [read $file]]
  close $file
  set map [open $reports/a1_map.rpt w]

  # the patch's elements: new flops first, then the gates in their order
  set new_nets [dict create]
  foreach name [dict get $patch new_nets] {
    dict set new_nets $name 1
  }
  set constants [expr {[dict exists $patch constants] ? [dict get $patch constants] : {}}]
  set elements {}
  set changed_registers {}
  foreach register [dict get $patch registers] {
    if {[dict get $register kind] eq "new"} {
      dict set new_nets [dict get $register q] 1
      lappend elements [dict create name [dict get $register name] master sky130_fd_sc_hd__dfrtp_1 \
        unit [dict get $register reset] pins [dict create D [dict get $register d] Q [dict get $register q]]]
    } else {
      set inst [$block findInst [dict get $register instance]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [db_name [dict get $register instance]]]
      }
      if {$inst eq "NULL"} {
        error "changed register [dict get $register instance] is not in stepping A"
      }
      lappend changed_registers [list $inst [dict get $register d]]
    }
  }
  foreach gate [dict get $patch gates] {
    lappend elements [dict create name [dict get $gate name] master [dict get $gate master] unit "" pins [dict get $gate pins]]
  }

  # stepping A's nets that the patch reads
  set known [dict create]
  set arrivals [dict create]
  set a_caps [dict create]
  set drivers [dict create]
  foreach element $elements {
    dict for {pin name} [dict get $element pins] {
      if {[dict exists $new_nets $name] || [dict exists $constants $name]} continue
      set net [find_net $name]
      if {$net eq "NULL"} {
        error "net $name of [dict get $element name] is not in stepping A"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set pin [get_pins -quiet [$driver getName]/[[$iterm getMTerm] getName]]
          if {$pin ne ""} {
            dict set arrivals $name [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            # the net's own load at ss in stepping A, for the tap check after the buffers
            dict set a_caps $name [expr {1e15 * [[$pin net] capacitance [sta::find_corner slow] max]}]
          }
        }
      }
      if {$driver ne ""} {
        dict set known $name [list {*}[center $driver] [unit_of [$driver getName]]]
        dict set drivers $name [[$driver getMaster] getName]
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        dict set known $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] port]
      }
    }
  }
  foreach name [dict get $patch existing_nets] {
    if {[find_net $name] eq "NULL"} {
      error "net $name is not in stepping A"
    }
  }
  set register_points [dict create]
  foreach pair $changed_registers {
    lassign $pair inst net
    dict lappend register_points $net [list {*}[center $inst] [unit_of [$inst getName]]]
  }

  # the elements on each net
  set on_net [dict create]
  set index 0
  foreach element $elements {
    dict for {pin name} [dict get $element pins] {
      dict lappend on_net $name $index
    }
    incr index
  }

  # target of an element: the mean place of the placed cells it connects to, or of those one
  # element further out
  # A flop looks further until it finds cells of its own unit, so that a register of the
  # register file stays by the register file wherever its input comes from.
  set placed [dict create]
  proc net_points {name} {
    set points {}
    if {[dict exists $::known $name]} {
      lappend points [dict get $::known $name]
    }
    if {[dict exists $::register_points $name]} {
      lappend points {*}[dict get $::register_points $name]
    }
    if {[dict exists $::on_net $name]} {
      foreach index [dict get $::on_net $name] {
        if {[dict exists $::placed $index]} {
          lappend points [dict get $::placed $index]
        }
      }
    }
    return $points
  }
  proc mean_place {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  proc target_of {index} {
    set unit [dict get [lindex $::elements $index] unit]
    set seen [dict create $index 1]
    set front [list $index]
    set first {}
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
      set points {}
      set next {}
      foreach member $front {
        dict for {pin name} [dict get [lindex $::elements $member] pins] {
          lappend points {*}[net_points $name]
          if {![dict exists $::on_net $name]} continue
          foreach other [dict get $::on_net $name] {
            if {![dict exists $seen $other]} {
              dict set seen $other 1
              lappend next $other
            }
          }
        }
      }
      if {[llength $first] == 0} {
        set first $points
      }
      if {$unit eq "" && [llength $points]} {
        return [mean_place $points]
      }
      set own [lmap point $points {expr {[lindex $point 2] eq $unit ? $point : [continue]}}]
      if {[llength $own]} {
        return [mean_place $own]
      }
      set front $next
    }
    if {[llength $first]} {
      return [mean_place $first]
    }
    error "[dict get [lindex $::elements $index] name] connects to nothing placed"
  }

  # spares chosen together over the patch's weighted wire length
  set problem [open $a1/assign_in.txt w]
  dict for {master spares} $free {
    foreach spare $spares {
      lassign $spare inst cluster x y
      puts $problem "spare [$inst getName] $master $cluster $x $y"
    }
  }
  foreach element $elements {
    set pins {}
    dict for {pin name} [dict get $element pins] {
      if {![dict exists $constants $name]} {
        lappend pins "$pin=$name"
      }
    }
    set unit [expr {[dict get $element unit] eq "" ? "-" : [dict get $element unit]}]
    puts $problem "element [dict get $element name] [dict get $element master] $unit [join $pins]"
  }
  dict for {name point} $known {
    puts $problem "point $name [lindex $point 0] [lindex $point 1]"
    if {[dict exists $drivers $name]} {
      puts $problem "driver $name [dict get $drivers $name]"
    }
    if {[dict exists $arrivals $name]} {
      puts $problem [format "arrival %s %.3f" $name [dict get $arrivals $name]]
    }
  }
  dict for {name points} $register_points {
    foreach point $points {
      puts $problem "point $name [lindex $point 0] [lindex $point 1]"
    }
  }
  set units [dict create]
  foreach element $elements {
    if {[dict get $element unit] ne ""} {
      dict set units [dict get $element unit] 1
    }
  }
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {![dict exists $units $unit] || [$inst findITerm RESET_B] eq "NULL"} continue
    puts $problem "unit $unit [join [center $inst]]"
  }
  close $problem
  puts [exec python3 $::env(A1_ASSIGN) --problem $a1/assign_in.txt --out $a1/assignment.txt \
    --steps $::env(A1_ANNEAL_STEPS) --reach $::env(A1_REACH_1X) --reach-weight $::env(A1_REACH_WEIGHT) 2>@1]
  set assigned [dict create]
  set file [open $a1/assignment.txt]
  while {[gets $file line] >= 0} {
    dict set assigned {*}$line
  }
  close $file
  # The assignment may give an element a stronger spare of its kind (nand2_2 for nand2_1), whose
  # pins have the same names.
  proc take_named {kind name} {
    set family [regsub {_\d+$} $kind ""]
    dict for {master spares} $::free {
      if {[regsub {_\d+$} $master ""] ne $family} continue
      set position [lsearch -exact -index 0 [lmap spare $spares {list [[lindex $spare 0] getName]}] $name]
      if {$position >= 0} {
        dict set ::free $master [lreplace $spares $position $position]
        return [lindex $spares $position]
      }
    }
    error "spare $name of $kind is not free"
  }

  set spare_of [dict create]
  puts $map "element master spare x y target_distance"
  set index 0
  foreach element $elements {
    set target [target_of $index]
    set spare [take_named [dict get $element master] [dict get $assigned [dict get $element name]]]
    lassign $spare inst cluster x y
    dict set spare_of $index $spare
    dict set placed $index [list $x $y [dict get $element unit]]
    puts $map [format "%s %s %s %.1f %.1f %.1f" [dict get $element name] [dict get $element master] [$inst getName] \
      $x $y [distance [list $x $y] $target]]
    incr index
  }

  # connections of the spares and of the changed registers' D pins
  set index 0
  foreach element $elements {
    lassign [dict get $spare_of $index] inst cluster
    set kind [expr {[dict get $element unit] eq "" ? "gates" : "flops"}]
    dict for {pin name} [dict get $element pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[dict get $element master] has no pin $pin"
      }
      if {[dict exists $constants $name]} {
        rewire $iterm [cluster_net $cluster $kind [dict get $constants $name]]
      } else {
        rewire $iterm [new_net $name]
      }
    }
    incr index
  }
  foreach pair $changed_registers {
    lassign $pair inst name
    rewire [$inst findITerm D] [new_net $name]
    puts $map [format "%s changed D %s %.1f %.1f" [$inst getName] $name {*}[center $inst]]
  }

  # clk_sym leaf nets, and whether a clock gate stands between the leaf and the port
  set passing {^sky130_fd_sc_hd__(clk)?(buf|inv|invlp|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|s?dlclkp)_\d+$}
  set root [[$block findBTerm clk_sym] getNet]
  set queue [list $root 0]
  set seen [dict create [$root getName] 1]
  set leaves [dict create]
  set leaf_places [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net gated]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__diode_\d+$} $master]} continue
      if {![regexp $passing $master]} {
        lappend sinks $iterm
        continue
      }
      set behind_gate [expr {$gated || [regexp {dlclkp} $master]}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next $behind_gate
        }
      }
    }
    if {[llength $sinks] && !$gated} {
      dict set leaves [$net getName] $sinks
      dict set leaf_places [$net getName] [lmap iterm $sinks {center [$iterm getInst]}]
    }
  }
  puts "clk_sym: [dict size $leaves] ungated leaf nets"
  set leaf_weak [dict create]
  dict for {name sinks} $leaves {
    set weak 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {_1$} [[[$iterm getInst] getMaster] getName]]} {
        set weak 1
      }
    }
    dict set leaf_weak $name $weak
  }
  puts "clk_sym: [llength [lsearch -all [dict values $leaf_weak] 1]] of them with a 1x driver"

  # clock budget of each leaf: the load at which its driver's output transition at ss, at the
  # driver's input transition in stepping A, reaches A1_LEAF_EDGE (the kit's slow tables, by
  # leaf_budget.py), less the leaf's own load in stepping A's parasitics at ss
  set leaf_load [dict create]
  set requests {}
  dict for {name sinks} $leaves {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set slew 0.0
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$input getMTerm] getName]]
        if {$pin ne ""} {
          set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      set output [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$output eq ""} {
        error "no timing pin for the driver of $name"
      }
      dict set leaf_load $name [expr {1e15 * [[$output net] capacitance [sta::find_corner slow] max]}]
      lappend requests "$name [[$inst getMaster] getName] $slew"
    }
  }
  set leaf_budget [dict create]
  foreach line [split [exec python3 $::env(A1_LEAF_BUDGET) --lib $::env(A1_SLOW_LIB) --edge $::env(A1_LEAF_EDGE) \
      << [join $requests "\n"]] "\n"] {
    lassign $line name load
    dict set leaf_budget $name [expr {$load - [dict get $leaf_load $name]}]
  }
  if {[dict size $leaf_budget] != [llength $requests]} {
    error "leaf budgets: [dict size $leaf_budget] of [llength $requests] leaves answered"
  }
  set leaf_added [dict create]

  # insertion of every clk_sym sink at the slow corner, from stepping A's clock report
  set insertion [dict create]
  set file [open $::env(A1_CLOCK_LOG)]
  while {[gets $file line] >= 0} {
    if {[regexp {^pin clk_sym port \S+ \S+ (\S+) (\S+)} $line -> early late]} {
      set start [expr {($early + $late) / 2.0}]
    } elseif {[regexp {^pin clk_sym sink (\S+) \S+ (\S+) (\S+)} $line -> name early late]} {
      dict set insertion $name [expr {($early + $late) / 2.0}]
    }
  }
  close $file
  if {[dict size $insertion] == 0} {
    error "no clk_sym sink in $::env(A1_CLOCK_LOG)"
  }
  proc latest_insertion {name} {
    set latest 0.0
    foreach iterm [dict get $::leaves $name] {
      set pin [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $::insertion $pin]} {
        set latest [expr {max($latest, [dict get $::insertion $pin] - $::start)}]
      }
    }
    return $latest
  }

  # clock leaf of each new flop: ungated, near, with room in the window
  set reset_flops [dict create]
  foreach element $elements {
    if {[dict get $element unit] ne ""} {
      dict set reset_flops [dict get $element unit] {}
    }
  }
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {![dict exists $reset_flops $unit]} continue
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    dict lappend reset_flops $unit [list $inst [center $inst] [$reset getNet]]
  }
  set new_sinks [dict create]
  puts $map "\nflop leaf driver_distance leaf_sinks latest_insertion room added_load budget (fF)"
  set index 0
  foreach element $elements {
    if {[dict get $element unit] eq ""} {
      incr index
      continue
    }
    lassign [dict get $spare_of $index] inst cluster x y
    set place [list $x $y]
    set nearby {}
    dict for {name places} $leaf_places {
      if {[dict exists $new_sinks $name] && [dict get $new_sinks $name] >= $::env(A1_LEAF_SINKS)} continue
      set gap [distance $place [lindex $places 0]]
      foreach sink $places {
        set gap [expr {min($gap, [distance $place $sink])}]
      }
      lappend nearby [list $name $gap]
    }
    set nearby [lsort -real -index 1 $nearby]

    # A leaf that the tree gave a 1x driver was sized for its own sinks: a new sink 55 um away on
    # an inv_1 leaf took its clock pins to 182 ps at tt, against 150. Such a leaf is taken last.
    set strong [lmap entry $nearby {expr {[dict get $leaf_weak [lindex $entry 0]] ? [continue] : $entry}}]
    # A leaf takes the new sink only while its estimated added load, A1_TAP_CAP fF for each um
    # from a new sink to the leaf's nearest sink and A1_PIN_CAP a pin, stays within its budget:
    # of such leaves, those within reach, or else the nearest. Where no strong leaf has room, the
    # nearest strong leaf takes it, as the report says.
    set affordable {}
    foreach entry $strong {
      lassign $entry name gap
      set added [expr {([dict exists $leaf_added $name] ? [dict get $leaf_added $name] : 0.0) + $::env(A1_TAP_CAP) * $gap + $::env(A1_PIN_CAP)}]
      if {![dict exists $leaf_budget $name] || $added <= [dict get $leaf_budget $name]} {
        lappend affordable $entry
      }
    }
    set candidates [lmap entry $affordable {expr {[lindex $entry 1] <= $::env(A1_CLOCK_REACH) ? $entry : [continue]}}]
    if {[llength $candidates] == 0 && [llength $affordable]} {
      set candidates [lrange $affordable 0 0]
    }
    if {[llength $candidates] == 0 && [llength $strong]} {
      set candidates [lrange $strong 0 0]
    }
    if {[llength $candidates] == 0} {
      set candidates [lrange $nearby 0 0]
    }
    set best ""
    foreach entry $candidates {
      set latest [latest_insertion [lindex $entry 0]]
      if {$best eq "" || $latest < [lindex $best 2]} {
        set best [list {*}$entry $latest]
      }
    }
    lassign $best leaf gap latest
    rewire [$inst findITerm CLK] [$block findNet $leaf]
    dict incr new_sinks $leaf
    dict set leaf_added $leaf [expr {([dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0.0) + $::env(A1_TAP_CAP) * $gap + $::env(A1_PIN_CAP)}]
    set budget [expr {[dict exists $leaf_budget $leaf] ? [format %.1f [dict get $leaf_budget $leaf]] : "-"}]
    puts $map [format "%s %s %.1f %d %.3f %.3f %.1f %s%s" [dict get $element name] $leaf $gap [llength [dict get $leaves $leaf]] \
      $latest [expr {$::env(INSERTION_MAX) - $latest}] [dict get $leaf_added $leaf] $budget [expr {[llength $affordable] ? "" : " over budget"}]]

    # reset from the nearest flop of the same unit
    set nearest ""
    foreach flop [dict get $reset_flops [dict get $element unit]] {
      lassign $flop other other_place net
      set gap [distance $place $other_place]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list $other $gap $net]
      }
    }
    if {$nearest eq ""} {
      error "unit [dict get $element unit] has no flop with a reset"
    }
    rewire [$inst findITerm RESET_B] [lindex $nearest 2]
    puts $map [format "%s reset %s from %s at %.1f um" [dict get $element name] [[lindex $nearest 2] getName] \
      [[lindex $nearest 0] getName] [lindex $nearest 1]]
    incr index
  }

  # buf_4 chains on nets beyond their driver's reach
  # The west clusters hold one buf_4 each, so the nets that overrun their reach most come first.
  proc reach_of {master} {
    if {[regexp {__(clk)?buf_(\d+)$} $master -> - drive] && $drive >= 4} {
      return $::env(A1_REACH_BUFFER)
    }
    regexp {_(\d+)$} $master -> drive
    return [expr {min($::env(A1_REACH_BUFFER), $drive * $::env(A1_REACH_1X))}]
  }
  proc span {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set patch_loads [dict create]
  set index 0
  foreach element $elements {
    lassign [dict get $spare_of $index] inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend patch_loads [[$iterm getNet] getName] $iterm
      }
    }
    incr index
  }
  foreach pair $changed_registers {
    set iterm [[lindex $pair 0] findITerm D]
    dict lappend patch_loads [[$iterm getNet] getName] $iterm
  }
  set long_nets {}
  dict for {name loads} $patch_loads {
    set net [$block findNet $name]
    if {[string match spare_* $name] || [dict exists $leaves $name] || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set from [center [$driver getInst]]
    set reach [reach_of [[[$driver getInst] getMaster] getName]]
    # An A net that the patch loads with A1_ISOLATE_LOADS pins or more, beyond its driver's reach,
    # or that arrives after A1_ISOLATE_ARRIVAL at ss in stepping A, hands all its patch loads to a
    # buf_4 beside the driver, so that A's own paths through it keep their timing.
    set isolate 0
    set patch_name [string map {\\[ [ \\] ]} $name]
    set arrival [expr {[dict exists $arrivals $patch_name] ? [dict get $arrivals $patch_name] : 0.0}]
    if {![dict exists $new_nets $patch_name]} {
      set far [lmap iterm $loads {expr {[distance $from [center [$iterm getInst]]] > $reach ? $iterm : [continue]}}]
      if {[llength $far] == 0 && [llength $loads] < $::env(A1_ISOLATE_LOADS) && $arrival < $::env(A1_ISOLATE_ARRIVAL)} continue
      set isolate [expr {[llength $far] ? 1 : 2}]
    }
    set places [lmap iterm $loads {center [$iterm getInst]}]
    set length [span [list $from {*}$places]]
    if {$length > $reach || $isolate} {
      lappend long_nets [list $name $driver $loads $places $length $reach [expr {$length / $reach}] $isolate $arrival]
    }
  }

  # Patch nets of A1_FAR_SPAN times their driver's reach or more take their buf_4 first, the
  # longest first: unbuffered, such a net (the stream error across the field) takes a transition
  # of several ns into everything after it. A's own nets come next, the latest in stepping A first,
  # because a buffer beside a late driver serves A's paths more than a hop on a patch net that
  # barely overruns its reach.
  set far_nets [lsort -real -decreasing -index 6 [lmap entry $long_nets {expr {![lindex $entry 7] && [lindex $entry 6] >= $::env(A1_FAR_SPAN) ? $entry : [continue]}}]]
  set isolated [lsort -real -decreasing -index 8 [lmap entry $long_nets {expr {[lindex $entry 7] ? $entry : [continue]}}]]
  set others [lsort -real -decreasing -index 6 [lmap entry $long_nets {expr {[lindex $entry 7] || [lindex $entry 6] >= $::env(A1_FAR_SPAN) ? [continue] : $entry}}]]
  set buffers_used 0
  set isolate_left {}
  puts $map "\nnet driver span reach arrival hops"
  set unbuffered 0
  foreach entry [concat $far_nets $isolated $others] {
    lassign $entry name driver loads places length reach - isolate
    set target [mean_place $places]
    set hops {}
    set current [center [$driver getInst]]
    set source [$block findNet $name]
    set existing [expr {![dict exists $new_nets [string map {\\[ [ \\] ]} $name]]}]
    # Where no buf_4 stands within the driver's reach, the first may stand up to twice as far,
    # which still leaves the driver a shorter wire than the whole net. A net whose patch loads
    # all lie within reach takes a buffer within A1_ISOLATE_REACH of its driver, or within half
    # the span of those loads.
    set limit [expr {$isolate == 2 ? max($::env(A1_ISOLATE_REACH), $length / 2) : $reach}]
    while {[span [list $current {*}$places]] > $reach || ($isolate && [llength $hops] == 0)} {
      set best ""
      foreach spare [dict get $free sky130_fd_sc_hd__buf_4] {
        set place [lrange $spare 2 3]
        set left [distance $place $target]
        if {[distance $current $place] > $limit} continue

        # The first buffer goes next to the driver. On stepping A's own net that keeps the net's
        # wiring as it was, and a 1x patch gate would otherwise drive its whole reach at ss.
        if {[llength $hops] == 0} {
          set left [distance $place $current]
        }
        # A later hop must come nearer the loads in a straight line. Measured along x and y, a hop
        # across the field to a cluster in another row would count as no nearer.
        if {[llength $hops] && [straight $place $target] >= [straight $current $target]} continue
        if {$best eq "" || $left < [lindex $best 1]} {
          set best [list $spare $left]
        }
      }
      if {$best eq "" && [llength $hops] == 0 && $limit == $reach && $isolate != 2} {
        set limit [expr {2 * $reach}]
        continue
      }

      # The ingress logic is dense, so a late A net may find every buf_4 beside its driver taken.
      # A free mux2_2 there isolates it instead, with its select and other input left on the
      # cluster's low tie. A mux2_1 is too weak for the patch loads at ss.
      set kind sky130_fd_sc_hd__buf_4
      set pin A
      if {$best eq "" && $existing && [llength $hops] == 0 && [dict exists $free sky130_fd_sc_hd__mux2_2]} {
        foreach spare [dict get $free sky130_fd_sc_hd__mux2_2] {
          set gap [distance [lrange $spare 2 3] $current]
          if {$gap <= $::env(A1_ISOLATE_REACH) && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $spare $gap]
            set kind sky130_fd_sc_hd__mux2_2
            set pin A0
          }
        }
      }
      if {$best eq ""} break
      set spare [lindex $best 0]
      set position [lsearch -exact [dict get $free $kind] $spare]
      dict set free $kind [lreplace [dict get $free $kind] $position $position]
      set buffer [lindex $spare 0]
      set hop [new_net "[string map {\\[ [ \\] ]} $name]_hop[expr {[llength $hops] + 1}]"]
      rewire [$buffer findITerm $pin] $source
      rewire [$buffer findITerm X] $hop
      lappend hops [$buffer getName]
      incr buffers_used
      set source $hop
      set current [lrange $spare 2 3]
      set reach [reach_of $kind]
      set limit $reach
    }
    foreach iterm $loads {
      rewire $iterm $source
    }
    if {[span [list $current {*}$places]] > $reach} {
      incr unbuffered
    }
    if {$existing && [llength $hops] == 0} {
      lappend isolate_left [list $name $driver $loads]
    }
    puts $map [format "%s %s %.0f %.0f %.2f %s" $name [[$driver getInst] getName] $length [lindex $entry 5] \
      [lindex $entry 8] [expr {[llength $hops] ? $hops : "-"}]]
  }
  puts "nets over their driver's reach: [llength $long_nets], left over it for want of a buf_4: $unbuffered"
  puts "buffers used: $buffers_used, buf_4 left: [llength [dict get $free sky130_fd_sc_hd__buf_4]]"

  # Drive check. The reach above is one length for every 1x kind, but a 1x o21ai or nor2 may
  # drive half the capacitance of a 1x nand2 or flop at tt, and the span ignores the loads. Each
  # net that a patch cell drives is estimated from its span and loads; one over
  # A1_DRIVE_SHARE of its driver's capacitance limit at tt takes two inverting stages, the first
  # within A1_PAIR_REACH of its driver. A net of stepping A that found no buffer above and is over
  # in the same way hands its patch loads to such stages.
  set drive_limit [dict create]
  set lib [open $::env(A1_DRIVE_LIB)]
  set cell ""
  while {[gets $lib line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && ![dict exists $drive_limit $cell] && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set drive_limit $cell [expr {1000.0 * $value}]
    }
  }
  close $lib
  proc estimate_ff {places} {
    return [expr {[span $places] * ($::env(A1_WIRE_CAP) + $::env(A1_WIRE_CAP_LOAD) * ([llength $places] - 2))}]
  }
  set left_loads [dict create]
  foreach entry $isolate_left {
    lassign $entry name driver loads
    dict set left_loads $name $loads
  }
  set weak {}
  foreach name [lsort [dict keys $::changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match spare_* $name] || [dict exists $leaves $name] || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    # stepping A's net: only its patch loads move, and only where no buffer took them above
    set patch_driver [string match spare_* [[$driver getInst] getName]]
    if {!$patch_driver && ![dict exists $left_loads $name]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $drive_limit $master]} {
      error "no capacitance limit for $master in $::env(A1_DRIVE_LIB)"
    }
    set estimate [estimate_ff [list [center [$driver getInst]] {*}[lmap iterm $loads {center [$iterm getInst]}]]]
    set limit [dict get $drive_limit $master]
    if {$estimate > $::env(A1_DRIVE_SHARE) * $limit} {
      set moved [expr {$patch_driver ? $loads : [dict get $left_loads $name]}]
      lappend weak [list $name $driver $moved $estimate $limit $::env(A1_PAIR_REACH)]
    }
  }
  set weak [lsort -decreasing -command {apply {{a b} {
    set ra [expr {[lindex $a 3] / [lindex $a 4]}]
    set rb [expr {[lindex $b 3] / [lindex $b 4]}]
    expr {$ra < $rb ? -1 : $ra > $rb}}}} $weak]
  # An inverting stage is a free inv_2, or a free nand2_2 with both inputs joined; a mux2_1 with
  # its select and other input left on the cluster's low tie is a buffer in one stage, taken where
  # no inverting stage stands within reach.
  proc nearest_free {masters place reach} {
    set best ""
    foreach master $masters {
      if {![dict exists $::free $master]} continue
      foreach spare [dict get $::free $master] {
        set gap [distance [lrange $spare 2 3] $place]
        if {$gap <= $reach && ($best eq "" || $gap < [lindex $best 1])} {
          set best [list $spare $gap $master]
        }
      }
    }
    if {$best ne ""} {
      lassign $best spare gap master
      set position [lsearch -exact [dict get $::free $master] $spare]
      dict set ::free $master [lreplace [dict get $::free $master] $position $position]
    }
    return $best
  }
  proc stage_in {inst} {
    set master [[$inst getMaster] getName]
    switch -- $master {
      sky130_fd_sc_hd__inv_2 { return [list [$inst findITerm A]] }
      sky130_fd_sc_hd__nand2_2 { return [list [$inst findITerm A] [$inst findITerm B]] }
      sky130_fd_sc_hd__mux2_1 { return [list [$inst findITerm A0]] }
    }
    error "no stage of $master"
  }
  proc stage_out {inst} {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_1"} {
      return [$inst findITerm X]
    }
    return [$inst findITerm Y]
  }
  set inverting {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2}
  puts $map "\nnet driver estimate limit (fF) stages"
  set pairs 0
  set singles 0
  set weak_left 0
  foreach entry $weak {
    lassign $entry name driver loads estimate limit reach
    set from [center [$driver getInst]]
    set stages {}
    set first [nearest_free $inverting $from $reach]
    if {$first ne ""} {
      set second [nearest_free $inverting [lrange [lindex $first 0] 2 3] 1e9]
      if {$second eq ""} {
        dict lappend ::free [lindex $first 2] [lindex $first 0]
      } else {
        set stages [list [lindex $first 0 0] [lindex $second 0 0]]
      }
    }
    if {[llength $stages] == 0} {
      set single [nearest_free sky130_fd_sc_hd__mux2_1 $from $reach]
      if {$single ne ""} {
        set stages [list [lindex $single 0 0]]
      }
    }
    if {[llength $stages] == 0} {
      incr weak_left
      puts $map [format "%s %s %.0f %.0f -" $name [[$driver getInst] getName] $estimate $limit]
      continue
    }
    set label [string map {\\[ [ \\] ]} $name]
    set source [$driver getNet]
    set index 0
    foreach stage $stages {
      incr index
      set out [new_net "${label}_stage$index"]
      foreach iterm [stage_in $stage] {
        rewire $iterm $source
      }
      rewire [stage_out $stage] $out
      set source $out
    }
    foreach iterm $loads {
      rewire $iterm $source
    }
    if {[llength $stages] == 2} {
      incr pairs
    } else {
      incr singles
    }
    puts $map [format "%s %s %.0f %.0f %s" $name [[$driver getInst] getName] $estimate $limit [lmap stage $stages {$stage getName}]]
  }
  puts "nets over their drive at tt: [llength $weak], pairs of inverting stages: $pairs, mux2_1 buffers: $singles, left without a stage: $weak_left"

  # Tap check. A net of stepping A that still feeds patch pins directly is judged at ss: its own
  # load in stepping A's parasitics, and A1_TAP_CAP fF for each um from a patch pin to the nearest
  # pin of the net, with A1_PIN_CAP for the pin. One over its driver's capacitance limit at ss
  # hands its patch pins to a buffer stage: a free mux2_1 (A0, its select and other input on the
  # cluster's low tie) or, on a net that arrives by A1_SLOW_STAGE_ARRIVAL ns at ss in stepping A, a
  # free dlygate4sd3_1. The stage stands where the net keeps within A1_TAP_KEEP of its limit with
  # the stage's pin, and the stage drives the patch pins within A1_TAP_KEEP of its own limit; of
  # such places the one with the least wire, a mux2_1 before a dlygate4sd3_1.
  set slow_limit [dict create]
  set lib [open $::env(A1_SLOW_LIB)]
  set cell ""
  while {[gets $lib line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && ![dict exists $slow_limit $cell] && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set slow_limit $cell [expr {1000.0 * $value}]
    }
  }
  close $lib
  proc nearest_of {place places} {
    set best ""
    foreach other $places {
      set gap [distance $place $other]
      if {$best eq "" || $gap < $best} {
        set best $gap
      }
    }
    return $best
  }
  set taps {}
  dict for {name loads} $patch_loads {
    set patch_name [string map {\\[ [ \\] ]} $name]
    if {[dict exists $new_nets $patch_name] || ![dict exists $a_caps $patch_name]} continue
    set net [$block findNet $name]
    set driver ""
    set a_places {}
    set direct {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {[string match spare_* [$inst getName]]} {
        if {[$iterm isInputSignal] && [lsearch -exact $loads $iterm] >= 0} {
          lappend direct $iterm
        }
      } else {
        lappend a_places [center $inst]
      }
    }
    if {$driver eq "" || [llength $direct] == 0 || [string match spare_* [[$driver getInst] getName]]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $slow_limit $master]} {
      error "no capacitance limit for $master in $::env(A1_SLOW_LIB)"
    }
    set load_places [lmap iterm $direct {center [$iterm getInst]}]
    set estimate [dict get $a_caps $patch_name]
    foreach place $load_places {
      set estimate [expr {$estimate + $::env(A1_TAP_CAP) * [nearest_of $place $a_places] + $::env(A1_PIN_CAP)}]
    }
    set limit [dict get $slow_limit $master]
    if {$estimate > $limit} {
      set arrival [expr {[dict exists $arrivals $patch_name] ? [dict get $arrivals $patch_name] : 0.0}]
      lappend taps [list $name $direct $load_places $a_places $estimate $limit $arrival]
    }
  }
  set taps [lsort -decreasing -command {apply {{a b} {
    set ra [expr {[lindex $a 4] / [lindex $a 5]}]
    set rb [expr {[lindex $b 4] / [lindex $b 5]}]
    expr {$ra < $rb ? -1 : $ra > $rb}}}} $taps]
  puts $map "\nnet estimate limit (fF) at ss, arrival (ns), stage, its load (fF)"
  set tapped 0
  foreach entry $taps {
    lassign $entry name direct load_places a_places estimate limit arrival
    set a_cap [dict get $a_caps [string map {\\[ [ \\] ]} $name]]
    set kinds sky130_fd_sc_hd__mux2_1
    if {$arrival <= $::env(A1_SLOW_STAGE_ARRIVAL)} {
      lappend kinds sky130_fd_sc_hd__dlygate4sd3_1
    }
    set best ""
    foreach kind $kinds {
      if {$best ne "" || ![dict exists $free $kind]} continue
      set stage_limit [dict get $slow_limit $kind]
      foreach spare [dict get $free $kind] {
        set place [lrange $spare 2 3]
        set tap [nearest_of $place $a_places]
        set kept [expr {$a_cap + $::env(A1_TAP_CAP) * $tap + $::env(A1_PIN_CAP)}]
        if {$kept > $::env(A1_TAP_KEEP) * $limit} continue
        set wire 0.0
        set driven 0.0
        foreach other $load_places {
          set gap [distance $place $other]
          set wire [expr {$wire + $gap}]
          set driven [expr {$driven + $::env(A1_TAP_CAP) * $gap + $::env(A1_PIN_CAP)}]
        }
        if {$driven > $::env(A1_TAP_KEEP) * $stage_limit} continue
        if {$best eq "" || $tap + $wire < [lindex $best 1]} {
          set best [list $spare [expr {$tap + $wire}] $kind $driven]
        }
      }
    }
    if {$best eq ""} {
      puts $map [format "%s %.0f %.0f %.2f - -" $name $estimate $limit $arrival]
      continue
    }
    lassign $best spare - kind driven
    set position [lsearch -exact [dict get $free $kind] $spare]
    dict set free $kind [lreplace [dict get $free $kind] $position $position]
    set stage [lindex $spare 0]
    set out [new_net "[string map {\\[ [ \\] ]} $name]_tap"]
    rewire [$stage findITerm [expr {$kind eq "sky130_fd_sc_hd__mux2_1" ? "A0" : "A"}]] [$block findNet $name]
    rewire [$stage findITerm X] $out
    foreach iterm $direct {
      rewire $iterm $out
    }
    incr tapped
    puts $map [format "%s %.0f %.0f %.2f %s %.0f" $name $estimate $limit $arrival [$stage getName] $driven]
  }
  puts "nets of stepping A over their limit at ss with the patch pins: [llength $taps], given a stage: $tapped"

  # spares left by region, and near the changed units
  puts $map "\nleft by region"
  set left [dict create]
  dict for {master spares} $free {
    foreach spare $spares {
      dict incr left "[string index [lindex $spare 1] 0] $master"
    }
  }
  foreach key [lsort [dict keys $left]] {
    puts $map "$key [dict get $left $key]"
  }
  foreach unit {u_ingress u_regs} {
    set tiles [dict create]
    foreach inst [$block getInsts] {
      if {[unit_of [$inst getName]] ne $unit} continue
      lassign [center $inst] x y
      dict set tiles "[expr {int($x / 50)}] [expr {int($y / 50)}]" 1
    }
    set near [dict create]
    dict for {master spares} $free {
      foreach spare $spares {
        lassign [lrange $spare 2 3] x y
        set column [expr {int($x / 50)}]
        set row [expr {int($y / 50)}]
        set found 0
        for {set dx -7} {$dx <= 7 && !$found} {incr dx} {
          for {set dy -7} {$dy <= 7 && !$found} {incr dy} {
            set found [dict exists $tiles "[expr {$column + $dx}] [expr {$row + $dy}]"]
          }
        }
        if {$found} {
          dict incr near $master
        }
      }
    }
    puts $map "\nleft within 350 um of $unit"
    foreach master [lsort [dict keys $near]] {
      puts $map "$master [dict get $near $master]"
    }
  }
  close $map

  write_def $a1/6_eco.def
  write_changed $a1/changed_nets.txt
  puts "patch: [llength $elements] spares used, [llength $changed_registers] registers changed, [dict size $changed] nets changed"
  exit
}

# antenna faults: a spare diode_2 at each gate pin named, and another route
set file [open $a1/changed_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file
set faults [check_antennas -report_file $reports/a1_antennas_$::env(A1_ROUND).rpt]
puts "antenna violations, round $::env(A1_ROUND): $faults"
if {$faults > 0 && $::env(A1_ROUND) < $::env(A1_ANTENNA_ROUNDS)} {
  set file [open $reports/a1_antennas_$::env(A1_ROUND).rpt]
  set lines [split [read $file] "\n"]
  close $file
  set net NULL
  set pin ""
  set faulty [dict create]
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [find_net $name]
      if {$net ne "NULL" && ![dict exists $routed [$net getName]]} {
        puts "antenna fault on $name, which the ECO did not route"
        set net NULL
      }
      continue
    }
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {$net ne "NULL" && [string match *VIOLATED* $line]} {
      dict set faulty $pin $net
    }
  }
  set diodes 0
  dict for {pin net} $faulty {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [db_name $inst_name]]
    }
    set spare [take_spare sky130_fd_sc_hd__diode_2 [center $inst]]
    set gap [distance [lrange $spare 2 3] [center $inst]]
    if {$gap > $::env(A1_DIODE_REACH)} {
      puts [format "no free diode within %s um of %s, the nearest is %.1f um away" $::env(A1_DIODE_REACH) $pin $gap]
      continue
    }
    rewire [[lindex $spare 0] findITerm DIODE] $net
    puts [format "diode %s on %s at %s, %.1f um away" [[lindex $spare 0] getName] [$net getName] $pin $gap]
    incr diodes
  }
  if {$diodes > 0} {
    write_def $a1/6_eco.def
    write_changed $a1/changed_nets.txt
    puts "diodes connected: $diodes, route again"
    exit
  }
}

source $::env(SCRIPTS_DIR)/pin_vias.tcl
remove_redundant_pin_vias

# checks of the finished layout
check_placement -verbose
puts "wiring faults: [check_wiring]"
drt::check_drc -output_file $reports/6_final_drc.rpt
puts "antenna violations: [check_antennas -report_file $reports/6_final_antennas.rpt]"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_final_grid_$net.rpt
}
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $a1/6_final.v
