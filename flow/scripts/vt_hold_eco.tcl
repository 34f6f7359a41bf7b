# Threshold-voltage ECO of the routed top, with hold and setup checks
# The kit's flavours share their layout but for the implant layers, so no swap changes a wire. The
# top's setup misses after its late ECO are port paths whose cells are mostly at SL already, with
# the readback inputs' hold delay cells (two HB4 cells of about 270 ps at SS on media_rd_data[345],
# run T37) among them: a faster flavour costs about 1.7 times its FF delay at SS where the R flavour
# costs 2.0 times, so a swap there can keep hold and still give setup back.
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the late ECO's extracted wires ahead of the constraints, so that the port budgets count from
# the register that stands at the mean on these wires, as at sign-off. Read the other way round, the
# stage took T37's setup for -2.5 ps where sign-off's order gives -5.1 ps.
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set margin $::env(VT_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
proc summary {label} {
  puts [format "vt hold eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d slew violations" \
    $label [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] \
    [sta::worst_slack -corner SS -min] [sta::max_slew_violation_count]]
}
summary "before"

# The next faster or slower flavour of a master, if the kit has one
proc flavour {master_name order} {
  global db
  foreach {from to} $order {
    if {[string match *$from $master_name]} {
      set name "[string range $master_name 0 end-[string length $from]]$to"
      if {[$db findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}
proc faster {master_name} {
  return [flavour $master_name {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}
proc slower {master_name} {
  return [flavour $master_name {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}

# Worst slack of a cell's pins, in ps: slack_max or slack_min, over every pin or its inputs only
proc cell_slack {cell property {direction ""}} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {$direction ne "" && [get_property $pin direction] ne $direction} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Faster cells on the setup misses
# Each round takes the cells that drive each missing path and the register that it ends at, one
# flavour step each. A swap stands where every path through the cell keeps the hold margin and the
# cell's own worst setup slack does not drop: a faster register has the shorter setup time at low
# clock slew (SDFHx1 D falling at SS, 10 ps clock slew: 18.6 ps L, 14.3 ps SL) but the longer one
# at 80 ps and more. Clock gates keep their flavour, since their delay is part of the clock arrival
# of the registers that they gate; a register's flavour moves only its clock pin load, by 0.02 fF a
# step (SDFHx1 at FF: 0.52 fF R, 0.54 fF L, 0.56 fF SL). T46's last setup path, from media_wr_ready
# to media_wr_be[13], ended at +0.9 ps with every cell but its L register at SL.
set swaps 0
set kept_for_hold [dict create]
for {set round 1} {$round <= 10 && [sta::worst_slack -corner SS -max] < $margin} {incr round} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 \
      -slack_max $margin -sort_by_slack] {
    set points [get_property $path_end points]
    set end_pin [get_property [lindex $points end] pin]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin is_port] || \
          ([get_property $pin direction] ne "output" && $pin ne $end_pin)} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells [get_full_name $cell] $inst
    }
  }
  set changed 0
  dict for {name inst} $cells {
    set original [[$inst getMaster] getName]
    set faster_name [faster $original]
    if {$faster_name eq "" || [dict exists $kept_for_hold $name]} {
      continue
    }
    set setup_before [cell_slack [get_cells $name] slack_max]
    $inst swapMaster [$db findMaster $faster_name]
    set hold [cell_slack [get_cells $name] slack_min]
    set setup [cell_slack [get_cells $name] slack_max]
    if {$hold < $hold_margin || $setup < $setup_before} {
      $inst swapMaster [$db findMaster $original]
      if {$hold < $hold_margin} {
        dict set kept_for_hold $name 1
      }
      puts [format "vt hold eco: %s stays %s, %s would leave hold at %.1f ps and setup at %.1f ps from %.1f ps" \
        $name $original $faster_name $hold $setup $setup_before]
      continue
    }
    puts [format "vt hold eco: %s %s to %s, hold %.1f ps" $name $original $faster_name $hold]
    incr swaps
    incr changed
  }
  summary "round $round"
  if {$changed == 0} {
    break
  }
}
puts "vt hold eco: $swaps faster swaps, [dict size $kept_for_hold] cells kept for hold"

# Faster drivers on the pins over their slew limit
# The late ECO's whole route can take a net that its slew mend left under 85% of the limit over it
# (REL3: u_host_if.ing_data[282] D at 321.6 ps against 320 ps at SS). The driver of each such pin
# takes a faster flavour, whose stronger drive gives a sharper edge, where every path through it
# keeps the hold margin and its setup does not drop.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] > 0} {incr round} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set original [[$inst getMaster] getName]
    set faster_name [faster $original]
    if {$faster_name eq "" || [[$inst getMaster] isBlock] || [string match ICG* $original]} {
      continue
    }
    set setup_before [cell_slack $cell slack_max]
    set count_before [sta::max_slew_violation_count]
    $inst swapMaster [$db findMaster $faster_name]
    set hold [cell_slack $cell slack_min]
    set setup [cell_slack $cell slack_max]
    set count [sta::max_slew_violation_count]
    if {$hold < $hold_margin || $setup < min($setup_before, $margin) || $count > $count_before} {
      $inst swapMaster [$db findMaster $original]
      puts [format "vt hold eco: %s stays %s for slew, %s would leave hold at %.1f ps, setup at %.1f ps" \
        $name $original $faster_name $hold $setup]
      continue
    }
    puts [format "vt hold eco: %s %s to %s for slew, %d slew violations left" $name $original $faster_name $count]
    incr slew_swaps
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
summary "after the slew swaps"
report_check_types -max_slew -violators

# Slower cells on the hold misses
# After the late ECO's whole route, T46's clock reached two readback scan inputs 31 ps later than
# their launching registers at FF, and they missed hold by 2.0 ps and 1.6 ps on paths of one wire
# from the launching register's QN (media_wr_data[424] to input_seq[10]), where an R register's
# clock to QN is about 6.5 ps longer than an L one's at FF (SDFHx1, 33.3 ps against 26.8 ps falling
# at the least load). Each endpoint's worst path takes one flavour step at a time, launching
# register first. A step stands where every path through the cell keeps the setup margin, the
# cell's own inputs keep the hold margin (an R register's hold time is the longer), and no pin is
# newly over its slew limit.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  lappend endpoints [$path_end pin]
}
set steps_total 0
set kept_for_setup [dict create]
set short 0
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set start_slack ""
  set steps 0
  while {1} {
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    set slack [get_property $path_end slack]
    if {$start_slack eq ""} {
      set start_slack $slack
    }
    if {$slack >= $hold_margin || $steps >= 12} {
      break
    }
    set stepped 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin is_port] || \
          [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      set original [[$inst getMaster] getName]
      set slower_name [slower $original]
      if {[string match ICG* $original] || $slower_name eq "" || [dict exists $kept_for_setup $cell_name]} {
        continue
      }
      set input_hold_before [cell_slack $cell slack_min input]
      set slew_before [sta::max_slew_violation_count]
      $inst swapMaster [$db findMaster $slower_name]
      set setup [cell_slack $cell slack_max]
      set input_hold [cell_slack $cell slack_min input]
      set slew [sta::max_slew_violation_count]
      if {$setup < $margin || ($input_hold < $hold_margin && $input_hold < $input_hold_before) || \
          $slew > $slew_before} {
        $inst swapMaster [$db findMaster $original]
        dict set kept_for_setup $cell_name 1
        puts [format "vt hold eco: %s stays %s, %s would leave setup at %.1f ps, its input hold at %.1f ps, %d slew violations" \
          $cell_name $original $slower_name $setup $input_hold $slew]
        continue
      }
      puts [format "vt hold eco: %s %s to %s for %s, setup %.1f ps" $cell_name $original $slower_name $name $setup]
      incr steps_total
      incr steps
      set stepped 1
      break
    }
    if {!$stepped} {
      break
    }
  }
  if {$slack < $hold_margin} {
    incr short
  }
  puts [format "vt hold eco: hold at %s from %.1f ps to %.1f ps in %d slower steps" $name $start_slack \
    $slack $steps]
}
summary "after the hold steps"
puts "vt hold eco: $steps_total slower steps, [llength $endpoints] endpoints under the hold margin, $short left under it"
write_db $::env(OUTPUT)
