# Leaf balancing of the top's tree
# The tree builder balances the gated and ungated parts of the top's tree only coarsely, and left
# the ungated registers of the middle (u_ctrl, the BIST engine, the drain queue) about 50 ps ahead of
# the mean, where the port budgets count from. Each leaf net whose registers are early at both
# corners gets delay buffers in front of its driver, one net at a time.
proc delay_early_leaves {block margin} {
  set mean [dict create SS [mean_clock_arrival clk_core SS] FF [mean_clock_arrival clk_core FF]]
  set registers [get_cells -filter "ref_name != wcb_bank" [all_registers -clock clk_core -edge_triggered]]

  # Average the register latencies of each leaf net
  set leaves {}
  foreach pin [get_pins -of_objects $registers -filter "direction == input && is_clock"] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net [pin_latency [get_full_name $pin]]
  }

  set delayed 0
  dict for {net latencies} $leaves {
    set offset {}
    foreach corner {SS FF} {
      set sum 0.0
      foreach latency $latencies {
        set sum [expr {$sum + [dict get $latency $corner]}]
      }
      dict set offset $corner [expr {$sum / [llength $latencies] - [dict get $mean $corner]}]
    }

    # Count the buffers that bring the net nearest the mean, about 26 ps at SS and 17 ps at FF each
    set count 0
    set best [expr {max(abs([dict get $offset SS]), abs([dict get $offset FF]))}]
    for {set buffers 1} {$buffers <= 3} {incr buffers} {
      set miss [expr {max(abs([dict get $offset SS] + 26.0 * $buffers), abs([dict get $offset FF] + 17.0 * $buffers))}]
      if {$miss < $best - 5.0} {
        set best $miss
        set count $buffers
      }
    }
    if {$count == 0 || [dict get $offset SS] > -$margin} {
      continue
    }

    # Insert the buffers between the leaf's driver and its input net
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set input_pin "[get_full_name $driver]/[expr {[string match ICG* [get_property $driver ref_name]] ? "CLK" : "A"}]"
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $input_pin]]] -load_pins [get_pins $input_pin] \
        -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name clkdelay_$delayed -net_name clkdelay_net_$delayed
      incr delayed
    }
    puts [format "clock_balance: %s %+.1f ps (SS) and %+.1f ps (FF) from the mean, %d buffers" \
      $net [dict get $offset SS] [dict get $offset FF] $count]
  }
  puts "clock_balance: $delayed delay buffers"
  estimate_parasitics -placement
}
