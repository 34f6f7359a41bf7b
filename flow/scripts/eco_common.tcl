# Procedures of the ECO stages

# Detailed route of the nets without wires, on a routed database. The router can stop on a pin that
# it finds no access point for (DRT-1231), on a net that was not taken up. That net's wires are
# taken up too and the route starts again, five times at most. The error carries only its number,
# so the pin is read from the router's own lines.
proc route_eco {block drc_report iterations} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$iterations} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error "eco: detailed route stopped with $message"
    }
    set pin [string map {\\ ""} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: attempt $attempt stopped at $pin, taking up the wires of [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Count the violations of a router report
proc count_violations {report_file} {
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# Delay cells in front of the endpoints that hold repair left. The resizer buffers a net at its
# driver, and where the driver also feeds a setup-critical path it stops (RSZ-0064): at the top, a
# host address bit feeds both the bank hash and a late host data register, which missed hold by
# 46.7 ps after the tree stage's repair. Each endpoint still short gets delay cells on its own pin,
# while its setup slack allows.
proc mend_hold {margin} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set mended 0
  set cells 0

  # Take the endpoints first, since the timer's path ends do not survive a netlist change
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      lappend endpoints [list [get_full_name $pin] [sta::time_sta_ui [$end slack]]]
    }
  }

  foreach endpoint $endpoints {
    lassign $endpoint name slack
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
    set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    for {set count 0} {$count < 8} {incr count} {
      set hold [get_property [get_pins $name] slack_min]
      set setup [get_property [get_pins $name] slack_max]
      if {$hold >= $margin || $setup < 40.0} {
        break
      }
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name]]] -load_pins [get_pins $name] \
        -buffer_cell HB4xp67_ASAP7_75t_R -location $location -buffer_name hold_mend_$cells \
        -net_name hold_mend_net_$cells
      incr cells
    }
    if {$count > 0} {
      incr mended
      puts [format "hold mend: %s from %.1f ps with %d delay cells, now %.1f ps (setup %.1f ps)" $name \
        $slack $count [get_property [get_pins $name] slack_min] \
        [get_property [get_pins $name] slack_max]]
    }
  }
  puts "hold mend: $mended endpoints, $cells delay cells"
}
