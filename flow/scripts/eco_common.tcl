# Procedures of the ECO stages

# Detailed route of the nets without wires, on a routed database. The router can stop on a pin that
# it finds no access point for (DRT-1231), on a net that was not taken up. That net's wires are
# taken up too and the route starts again, five times at most. The error carries only its number,
# so the pin is read from the router's own lines. The router names the pin as the database does,
# with the escapes of a bus bit kept (u_readback.match_data\[322\]$_DFF_P_/SE in REL3's route ECO),
# so the look-up tries the name as given first.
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
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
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

  # Add the smallest delay cells one at a time, while setup keeps 10 ps beyond the largest setup
  # cost that a cell has shown so far. One HB4 cell of 110 ps at SS on each of seven host credit
  # registers, which missed hold by 1.7 to 31.4 ps, left them 26 to 56 ps short of setup (run T30).
  set cost 40.0
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] x y
    set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    set count 0
    while {$count < 8} {
      set setup [get_property [get_pins $name] slack_max]
      if {[get_property [get_pins $name] slack_min] >= $margin || $setup < 10.0 + $cost} {
        break
      }
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name]]] -load_pins [get_pins $name] \
        -buffer_cell HB1xp67_ASAP7_75t_R -location $location -buffer_name hold_mend_$cells \
        -net_name hold_mend_net_$cells
      # An endpoint with no setup check reads INF before and after, whose difference is no number
      set setup_after [get_property [get_pins $name] slack_max]
      if {!($setup >= 1e30 && $setup_after >= 1e30)} {
        set cost [expr {max($cost, $setup - $setup_after)}]
      }
      incr cells
      incr count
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

# Shrink delay cells on setup misses
# Hold repair at the tree stage put two HB4 delay cells, about 300 ps at SS, between
# media_rd_data[346] and its input register, whose hold needed about 25 ps at FF, and left its
# setup 57.5 ps short (run T30). Each delay cell on a path that misses setup takes the smallest
# size of its flavour that keeps every path through it at the hold margin.
proc trim_hold {margin} {
  set db [ord::get_db]
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

  # Take the cells first, since the timer's path ends do not survive a change
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match HB* [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }

  set trimmed 0
  dict for {name inst} $cells {
    set original [[$inst getMaster] getName]
    if {![regexp {^(HB\dxp67)(_ASAP7_75t_\w+)$} $original -> size flavour]} {
      continue
    }
    set kept $original
    foreach smaller [lrange $sizes 0 [expr {[lsearch $sizes $size] - 1}]] {
      $inst swapMaster [$db findMaster $smaller$flavour]
      if {[get_property [get_pins $name/Y] slack_min] >= $margin} {
        set kept $smaller$flavour
        break
      }
    }
    if {$kept ne [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $kept]
    }
    if {$kept ne $original} {
      incr trimmed
    }
  }
  puts "hold trim: [dict size $cells] delay cells on setup misses, $trimmed made smaller"
}
