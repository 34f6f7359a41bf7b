# Threshold-voltage ECO of the routed top, with a hold check: the cells of the paths that miss setup
# at SS move to a faster flavour of the same cell (R to L to SL), and a swap stands only where every
# path through the cell keeps the hold margin at SS and FF. Then the cells of the paths that miss the
# hold margin move to a slower flavour (SL to L to R), launching register first, where every path
# through the cell keeps the setup margin. The kit's flavours share their layout but for the implant
# layers, so no wire changes. The top's last setup misses are the readback inputs,
# whose paths carry the delay cells of their hold repair (two HB4 cells of about 270 ps at SS on
# media_rd_data[345], run T37): a faster flavour costs about 1.7 times its FF delay at SS where the
# R flavour costs 2.0 times, so a swap there can keep hold and still give setup back.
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
  puts [format "vt hold eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] [sta::worst_slack -corner SS -min]]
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

# Worst hold slack of the paths through a cell, over its pins, in ps
proc cell_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack of the paths through a cell, over its pins, in ps
proc cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the cells of each missing path and the register that it ends at, worst first, one flavour a round, for at most ten rounds.
# Clock gates keep theirs, since their delay is part of the clock arrival of the registers that they
# gate. Registers may swap: the flavours' clock pin loads differ by 0.04 fF (SDFHx1 at FF: 0.52 fF
# R, 0.54 fF L, 0.56 fF SL), and a faster register has a shorter setup time (SDFHx1 D falling at SS
# and 10 ps slew: 18.6 ps L, 14.3 ps SL). T46's last setup path, from media_wr_ready to
# media_wr_be[13], ended at +0.9 ps with every cell but its L register at SL.
set swapped 0
set refused [dict create]
for {set round 1} {$round <= 10 && [sta::worst_slack -corner SS -max] < $margin} {incr round} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 \
      -slack_max $margin -sort_by_slack] {
    # The cells that drive the path, and the register that it ends at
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
    if {$faster_name eq "" || [dict exists $refused $name]} {
      continue
    }
    $inst swapMaster [$db findMaster $faster_name]
    set hold [cell_hold_slack [get_cells $name]]
    if {$hold < $hold_margin} {
      $inst swapMaster [$db findMaster $original]
      dict set refused $name 1
      puts [format "vt hold eco: %s stays %s, %s would leave hold at %.1f ps" $name $original $faster_name $hold]
      continue
    }
    puts [format "vt hold eco: %s %s to %s, hold %.1f ps" $name $original $faster_name $hold]
    incr swapped
    incr changed
  }
  summary "round $round"
  if {$changed == 0} {
    break
  }
}
puts "vt hold eco: $swapped cells swapped, [dict size $refused] cells kept for hold"

# Slower cells on the paths that miss the hold margin at either corner. After the late ECO's whole
# route, T46's clock reached two readback scan inputs 31 ps later than their launching registers at
# FF, and they missed hold by 2.0 ps and 1.6 ps on paths of one wire from the launching register's
# QN (media_wr_data[424] to input_seq[10]), where an R register's clock to QN is about 6.5 ps
# longer than an L one's at FF (SDFHx1, 33.3 ps against 26.8 ps falling at the least load). Each
# endpoint's worst path takes one flavour step at a time, launching register first, while its
# slack is under the margin; a step stands only where every path through the cell keeps the setup
# margin at SS.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  lappend endpoints [$path_end pin]
}
set slowed 0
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
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set original [[$inst getMaster] getName]
      set slower_name [slower $original]
      if {[string match ICG* $original] || $slower_name eq "" || [dict exists $refused [get_full_name $cell]]} {
        continue
      }
      $inst swapMaster [$db findMaster $slower_name]
      set setup [cell_setup_slack $cell]
      if {$setup < $margin} {
        $inst swapMaster [$db findMaster $original]
        dict set refused [get_full_name $cell] 1
        puts [format "vt hold eco: %s stays %s, %s would leave setup at %.1f ps" [get_full_name $cell] \
          $original $slower_name $setup]
        continue
      }
      puts [format "vt hold eco: %s %s to %s for %s, setup %.1f ps" [get_full_name $cell] $original \
        $slower_name $name $setup]
      incr slowed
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
  puts [format "vt hold eco: hold at %s from %.1f ps to %.1f ps with %d slower cells" $name $start_slack \
    $slack $steps]
}
summary "after the hold steps"
puts "vt hold eco: $slowed cells made slower, [llength $endpoints] endpoints under the hold margin, $short left under it"
write_db $::env(OUTPUT)
