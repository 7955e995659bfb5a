# one corner and one mode a session, on the final DEF and that corner's parasitics
set corner $::env(CLOCK_CORNER)
set libraries [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
set constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_liberty [dict get $libraries $corner]
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc [dict get $constraints $::env(CLOCK_MODE)]
read_spef $::env(CLOCK_SPEF)

# The insertion is the block's own, from each clock pin. The driver that the constraints put at a
# port adds its delay to the first wire, so it is taken off the clock ports and its edge is kept
# as an input transition. set_driving_cell has no inverse, so its command is called with no cell.
foreach clock {clk_sym clk_fab} {
  set pin [sta::find_pin $clock]
  set port [get_ports $clock]
  set slews [dict create]
  foreach edge {rise fall} {
    foreach limit {max min} {
      dict set slews $edge $limit [get_property $pin slew_${limit}_$edge]
    }
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  dict for {edge limits} $slews {
    dict for {limit slew} $limits {
      set_input_transition -$edge -$limit $slew $port
    }
  }
}
report_worst_slack -max > /dev/null

# the tree from each clock port: through buffers, inverters, clock gates and muxes to the sinks
set passing {^sky130_fd_sc_hd__(clk)?(buf|inv|invlp|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|s?dlclkp|mux2i?)_\d+$}
foreach clock {clk_sym clk_fab} {
  set pin [sta::find_pin $clock]
  puts "pin $clock port $clock [get_property $pin slew_max] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"

  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        puts "pin $clock driver [get_full_name $pin] [get_property $pin slew_max]"
        continue
      }
      # antenna diodes on clock nets are no sinks
      if {[regexp {__diode_\d+$} $master]} continue
      if {![regexp $passing $master]} {
        set rise_late [get_property $pin arrival_max_rise]
        set rise_early [get_property $pin arrival_min_rise]
        puts "pin $clock sink [get_full_name $pin] [get_property $pin slew_max] $rise_early $rise_late $master"
        continue
      }
      puts "pin $clock input [get_full_name $pin] [get_property $pin slew_max] $master"
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
}
