# Threshold-voltage ECO of the routed top, with a hold check: the cells of the paths that miss setup
# at SS move to a faster flavour of the same cell (R to L to SL), and a swap stands only where every
# path through the cell keeps the hold margin at SS and FF. The kit's flavours share their layout but
# for the implant layers, so no wire changes. The top's last setup misses are the readback inputs,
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

# The next faster flavour of a master, if the kit has one
proc faster {master_name} {
  global db
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master_name]} {
      set name "[string range $master_name 0 end-[string length $slow]]$fast"
      if {[$db findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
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

# Swap the combinational cells of each missing path, worst first, one flavour a round, for at most
# ten rounds; registers and clock gates keep theirs, since their flavour moves the clock arrival
set swapped 0
set refused [dict create]
for {set round 1} {$round <= 10 && [sta::worst_slack -corner SS -max] < $margin} {incr round} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 \
      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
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
write_db $::env(OUTPUT)
