# Port window of the top's clock on extracted wires
# The port budgets count from the mean clock arrival of the top's registers, and every register on
# a port path must stand within 5% of the period of that mean at each corner. The tree stage
# balances on its estimate of the clock wires; on the routed wires of release run REL2 the host
# data gate's leaves came 40 to 65 ps ahead of the mean at SS (48 of 1,927 port registers outside
# the window), and the readback input registers up to 45 ps ahead. These procedures find the
# registers on port paths, measure them on the wires read, and put delay buffers ahead of each leaf
# buffer whose registers stand early, one buffer a pass.

# Instance names as the timer gives them, without the escapes that the database keeps in bus bits
proc window_name {name} {
  return [string map {\\ {}} $name]
}

# The top's registers on paths from the input ports and to the output ports whose names match one of
# the patterns, through any number of gates; a register, clock gate or hard block ends the search
proc port_path_registers {block patterns} {
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  set found [dict create]
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [window_name [$inst getName]] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [window_name [$inst getName]] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}

# Offsets from the mean at SS and FF of the given registers' clock pins, in ps, by leaf net:
# a dict of leaf net name to a list of {register SS FF}
proc window_offsets {clock registers} {
  sta::worst_slack_cmd max
  set mean [dict create SS [mean_clock_arrival $clock SS] FF [mean_clock_arrival $clock FF]]
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  dict for {pin corners} $pins {
    set cell [window_name [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $registers $cell]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} {
      error "port window: no clock arrival at [get_full_name $pin]"
    }
    set offsets [list $cell]
    foreach corner {SS FF} {
      lappend offsets [expr {[sta::time_sta_ui [dict get $found $clock $corner]] - [dict get $mean $corner]}]
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $offsets
  }
  return $leaves
}

# Count of the registers outside the window and the worst offset at each corner
proc window_report {label clock registers window} {
  set leaves [window_offsets $clock $registers]
  set count 0
  set over [dict create SS 0 FF 0]
  set worst [dict create SS 0.0 FF 0.0]
  dict for {net entries} $leaves {
    foreach entry $entries {
      incr count
      foreach corner {SS FF} value [lrange $entry 1 2] {
        if {abs($value) > $window} {
          dict incr over $corner
        }
        if {abs($value) > abs([dict get $worst $corner])} {
          dict set worst $corner $value
        }
      }
    }
  }
  puts [format "port window: %s: %d port registers; at SS %d outside %.1f ps, worst %+.1f ps; at FF %d outside, worst %+.1f ps" \
    $label $count [dict get $over SS] $window [dict get $worst SS] [dict get $over FF] [dict get $worst FF]]
  return [expr {[dict get $over SS] + [dict get $over FF]}]
}

# Delay buffers ahead of the leaf buffers whose port registers stand more than the threshold ahead of
# the mean at either corner. A buffer is added only where the leaf's latest port register stays
# inside the threshold after the step (about 26 ps at SS and 17 ps at FF for the cell given, as the
# tree stage measured), and where the paths that its registers launch keep the step's delay and the
# given margin at SS. The netlist changes one buffer a leaf each pass, and each pass measures again.
proc mend_port_window {block clock registers threshold setup_margin buffer_cell passes} {
  set unit [$block getDbUnitsPerMicron]
  set step [dict create SS 26.0 FF 17.0]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set leaves [window_offsets $clock $registers]
    set chosen {}
    dict for {net entries} $leaves {
      set earliest 0.0
      set latest [dict create SS -1e9 FF -1e9]
      foreach entry $entries {
        foreach corner {SS FF} value [lrange $entry 1 2] {
          set earliest [expr {min($earliest, $value)}]
          dict set latest $corner [expr {max([dict get $latest $corner], $value)}]
        }
      }
      if {$earliest >= -$threshold} {
        continue
      }
      if {[dict get $latest SS] + [dict get $step SS] > $threshold || [dict get $latest FF] + [dict get $step FF] > $threshold} {
        puts [format "port window: %s left at %+.1f ps, its latest register would leave the window" $net $earliest]
        continue
      }
      set clock_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]
      set paths [find_timing_paths -from $clock_pins -path_delay max -corner SS -group_path_count 1]
      set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
      if {$slack < [dict get $step SS] + $setup_margin} {
        puts [format "port window: %s left at %+.1f ps, the paths that it launches have %.1f ps at SS" $net $earliest $slack]
        continue
      }
      lappend chosen [list $net $earliest [llength $entries] $slack]
    }
    if {![llength $chosen]} {
      break
    }

    foreach item $chosen {
      lassign $item net earliest count slack
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set input_pin "[get_full_name $driver]/[expr {[string match ICG* [get_property $driver ref_name]] ? "CLK" : "A"}]"
      lassign [[sta::sta_to_db_inst $driver] getLocation] x y
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $input_pin]]] -load_pins [get_pins $input_pin] \
        -buffer_cell $buffer_cell -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name port_window_$added -net_name port_window_net_$added
      puts [format "port window: pass %d: %s (%d port registers, earliest %+.1f ps, launch slack %.1f ps) delayed ahead of %s" \
        $pass $net $count $earliest $slack [get_full_name $driver]]
      incr added
    }
  }
  puts "port window: $added delay buffers"
  return $added
}
