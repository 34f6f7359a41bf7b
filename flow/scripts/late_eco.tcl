# Late ECO of the routed top on the timing ECO's extracted wires: delay buffers ahead of the clock
# leaves whose port registers stand early, a buffer halfway along each long wire whose slew nears
# the limit, delay cells on the last hold misses and smaller delay cells on the last setup misses,
# cells with slack to spare moved out of the fullest tiles, then the level routed again in whole
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/port_window.tcl
source $::env(FLOW_SCRIPTS)/thin.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Read the extracted wires ahead of the constraints, so that the port budgets count from the
# register that stands at the mean on these wires, as at sign-off
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl

proc summary {label} {
  puts [format "late eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d slew violations" \
    $label [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] \
    [sta::worst_slack -corner SS -min] [sta::max_slew_violation_count]]
}
summary "before"
report_check_types -max_slew -violators -corner SS

# Registers on the paths of the ports that are timed against clk_core in every mode, and the window
# of 5% of the period around the mean that sign-off holds them to
set port_registers [port_path_registers $block $::env(WINDOW_PORTS)]
set window [expr {0.05 * [get_property [get_clocks clk_core] period]}]
window_report "before" clk_core $port_registers $window

# Buffers halfway along long wires whose extracted slew nears the limit. The resizer judges slew on
# its own wire estimate, which took the wires of up to 150 um from the host data input buffers to
# their ingress registers as inside the limit, while the extracted wires gave 368 ps at SS against
# 320 ps (run T34) and 415 ps after the whole route (run W11). Each load pin over the given share of
# the limit, at least the given length from its driver, counts; the buffer stands halfway between
# the driver and the farthest such load, and drives every load beyond that point.
proc mend_slew {limit share min_length buffer_cell} {
  global block unit
  set threshold [expr {$limit * $share}]

  # Outlines of the hard blocks, where no buffer can stand
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Take the nets first, since a netlist change clears the timer's values. Nets that reach a port
  # are left to the port buffers.
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set distances {}
    set worst 0.0
    set far_length 0.0
    set far {}
    foreach load $loads {
      lassign [$load getAvgXY] ok lx ly
      set length [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $unit}]
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      lappend distances [list $name $length]
      if {$length < $min_length} {
        continue
      }
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $threshold && $length > $far_length} {
        set far_length $length
        set far [list $lx $ly]
      }
      if {$slew > $threshold} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $far]} {
      lappend found [list [$net getName] $dx $dy $far $far_length $worst $distances]
    }
  }

  set buffers 0
  set left 0
  foreach item $found {
    lassign $item net_name dx dy far far_length worst distances
    lassign $far fx fy
    set x [expr {($dx + $fx) / 2}]
    set y [expr {($dy + $fy) / 2}]
    set inside 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
      }
    }
    if {$inside} {
      incr left
      puts [format "slew mend: %s (%.1f ps over %.1f um) left, its middle lies in a hard block" $net_name \
        $worst $far_length]
      continue
    }
    set beyond {}
    foreach entry $distances {
      lassign $entry name length
      if {$length >= $far_length / 2} {
        lappend beyond [get_pins $name]
      }
    }
    insert_buffer -net [get_full_name [get_nets $net_name]] -load_pins $beyond -buffer_cell $buffer_cell \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name slew_mend_$buffers -net_name slew_mend_net_$buffers
    puts [format "slew mend: %s (%.1f ps over %.1f um) buffered at (%.1f, %.1f) um for %d of its loads" \
      $net_name $worst $far_length [expr {double($x) / $unit}] [expr {double($y) / $unit}] [llength $beyond]]
    incr buffers
  }
  puts "slew mend: $buffers buffers, $left nets left"
}

# The pins of each net, to find what the ECO touches
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Lock the routed cells, so that legalization moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
mend_port_window $block clk_core $port_registers [expr {$window - $::env(WINDOW_MARGIN)}] $::env(WINDOW_SETUP_MARGIN) \
  BUFx12_ASAP7_75t_L 3
window_report "delay buffers placed, on the wires read" clk_core $port_registers $window
mend_slew $::env(SLEW_LIMIT) $::env(SLEW_SHARE) $::env(SLEW_LENGTH) BUFx4_ASAP7_75t_R
unset_dont_use [get_lib_cells */HB*]
mend_hold $::env(ECO_HOLD_MARGIN)
trim_hold $::env(ECO_HOLD_MARGIN)
foreach inst $locked {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Room for the whole route in the tiles that are fullest, the readback input band beside the north
# edge above all
set thinned [thin_tiles $block $::env(THIN_SIDE) $::env(THIN_LIMIT) $::env(THIN_TARGET) $::env(THIN_SLACK) \
  $::env(THIN_HOLD)]

# Count what the ECO changed
set pins_after [net_pins]
set changed 0
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    incr changed
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "late eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $resized resized, $changed nets changed"

# Detailed route of the nets without wires. The router can stop on a pin without an access point
# (DRT-1231) on a net that was not taken up; that net's wires are taken up too and the route starts
# again, five times at most. The router names the pin as the database does, with the escapes of a
# bus bit kept (u_readback.input_data\[310\]$_DFF_P_/SE in run T36), so the look-up tries the name
# as given first.
proc late_route {iterations} {
  global block
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 -droute_end_iter $iterations} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error "late eco: detailed route stopped with $message"
    }
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "late eco: no instance for the pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "late eco: attempt $attempt stopped at $pin, taking up the wires of [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Keep the routed level where the ECO found nothing to change
if {$changed == 0 && $resized == 0 && $thinned == 0} {
  puts "late eco: nothing changed, the routed level is kept"
  file copy -force $::env(SPEF) [file rootname $::env(OUTPUT)].spef
  write_db $::env(OUTPUT)
  exit
}

# Route the level again in whole, as the timing ECO does. On T34's layout the incremental route of
# this ECO's 146 changed nets stopped once on a pin without an access point (DRT-1231), and its
# second attempt ran all 64 iterations and ended at 646 violations, near 650 from the twelfth on
# (run T36).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-$top_layer 0.15
pin_access
global_route
late_route $::env(ROUTE_ITERATIONS)

# Route the nets of the violations that are left again, as the route ECO stage does, in as many
# rounds as the level asks for. Each round so far left more violations than the whole route had:
# T37 1 to 6 and then 2, T42 3 to 7 to 9, T46 1 to 2 to 3.
for {set round 1} {$round <= $::env(ROUTE_ROUNDS)} {incr round} {
  set report [open $::env(DRC_REPORT)]
  set nets {}
  while {[gets $report line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  close $report
  if {![llength $nets]} {
    break
  }
  puts "late eco: round $round: [count_violations $::env(DRC_REPORT)] violations on [llength $nets] nets, routed again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ "" [ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "late eco: net $name of the report is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  late_route $::env(ECO_ITERATIONS)
}
puts "late eco: [count_violations $::env(DRC_REPORT)] route violations left"
write_db $::env(OUTPUT)

# Time the result on its extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
read_spef -corner SS [file rootname $::env(OUTPUT)].spef
read_spef -corner FF [file rootname $::env(OUTPUT)].spef

# Read the constraints again, so that the port budgets count from the register at the mean on the
# new wires. With the reference register of the earlier wires, T37's summary read -10.0 ps of setup
# where sign-off's order reads -5.1 ps.
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
summary "after"
window_report "after" clk_core $port_registers $window
report_check_types -max_slew -violators -corner SS
