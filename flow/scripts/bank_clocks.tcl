# Bank clock taps of the top
# The tree builder put the bank clock pins on one tree with the clock gates and balanced them by the
# bank's insertion delay, and then delayed the register tree to match: 730 ps of latency and
# 150 ps of skew between the top's own registers. The bank pins are therefore left off the tree and
# fed afterwards from the point of the built tree that brings the bank's registers to the mean of
# the top's.

# Take the bank clock pins off the clock net before the tree is built
proc detach_bank_clocks {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wcb_bank"} {
      set pin [$inst findITerm clk_core]
      lappend pins $pin
      $pin disconnect
    }
  }
  return $pins
}

# Mean insertion delay of the bank's timing view at a corner, from its clock tree arcs
proc bank_insertion {corner} {
  set file [open [string map [list _SS.lib _$corner.lib] $::env(BANK_LIB)]]
  set text [read $file]
  close $file
  set values [regexp -all -inline {(?:min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text]
  if {[llength $values] != 4} {
    error "bank_clocks: no clock tree arcs in the bank's $corner view"
  }
  return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}

# Latency of a pin at each corner, midway between early and late, in ps
proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $found clk_core]} {
    error "bank_clocks: no clock arrival at $pin"
  }
  set latency {}
  dict for {corner time} [dict get $found clk_core] {
    dict set latency $corner [sta::time_sta_ui $time]
  }
  return $latency
}

# Whether a tree buffer's clock reaches it through no clock gate
proc ungated {inst} {
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 1
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
  }
  return 1
}

# Hang each bank pin on a tap buffer of its own, fed for a start by the nearest ungated leaf net
proc place_bank_taps {block pins} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffers {}
  foreach pin $pins {
    set bank [[$pin getInst] getName]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $master "${bank}_clock_tap"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # A Verilog netlist keeps nets and instances in one name space, so the net takes its own name
    set tap_net [odb::dbNet_create $block "${bank}_clock"]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    $pin connect $tap_net

    set nearest ""
    set best 1e12
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]] && [ungated $inst]} {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $inst
        }
      }
    }
    [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
    lappend buffers $buffer
  }
  return $buffers
}

# Move each tap to the tree net that brings the bank's registers (pin plus the insertion of the
# bank's own view) nearest the top's register mean at both corners, with the wire to the tap
# counted against it. The tap stands beside the driver of its net, so the long wire to the bank
# pin hangs on the tap and not on the tree. The arrival at each net is measured, not predicted:
# the old choice by predicted arrival alone left bank 3 124.2 ps early.
proc tune_bank_taps {block buffers} {
  set unit [$block getDbUnitsPerMicron]
  set target {}
  foreach corner {SS FF} {
    set mean [mean_clock_arrival clk_core $corner]
    set insertion [bank_insertion $corner]
    dict set target $corner [expr {$mean - $insertion}]
    puts [format "bank_clocks: %s: top registers at %.1f ps, bank insertion %.1f ps, pin target %.1f ps" \
      $corner $mean $insertion [dict get $target $corner]]
  }

  # Collect the ungated nets of the core tree with their drivers
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_.*clk_core} [$inst getName]] && [ungated $inst]} {
      lappend nets [list [$inst findITerm Y] [pin_latency [$inst getName]/Y]]
    }
  }

  foreach buffer $buffers {
    set bank [string map {_clock_tap ""} [$buffer getName]]
    set pin_box [[[$block findInst $bank] findITerm clk_core] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Rank the nets by their arrival at both corners against the target less a guess of the tap's
    # own delay, and by distance. The tap's cell is about a third faster at FF and its wire is not.
    set ranked {}
    foreach entry $nets {
      lassign $entry output arrival
      lassign [[$output getInst] getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($unit)}]
      set guess 0.0
      foreach {corner cell} {SS 35.0 FF 23.0} {
        set miss [expr {[dict get $arrival $corner] + $cell + 0.15 * $distance - [dict get $target $corner]}]
        set guess [expr {max($guess, abs($miss))}]
      }
      lappend ranked [list [expr {$guess + 0.1 * $distance}] $output $driver_x $driver_y $distance]
    }

    # Measure the best sixteen and keep the nearest to the target at both corners
    set kept ""
    set kept_cost 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 15] {
      lassign $entry guess output driver_x driver_y distance
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [$output getNet]
      $buffer setLocation [expr {$driver_x + ($pin_x > $driver_x ? 1 : -1) * 2 * $unit}] $driver_y
      estimate_parasitics -placement
      if {[catch {pin_latency $bank/clk_core} latency]} {
        puts "bank_clocks: $bank skips [[$output getNet] getName]: $latency"
        continue
      }
      set error 0.0
      foreach corner {SS FF} {
        set error [expr {max($error, abs([dict get $latency $corner] - [dict get $target $corner]))}]
      }
      set cost [expr {$error + 0.1 * $distance}]
      puts [format "bank_clocks: %s from %s, %.0f um: pin at %.1f ps (SS) and %.1f ps (FF)" $bank \
        [[$output getNet] getName] $distance [dict get $latency SS] [dict get $latency FF]]
      if {$cost < $kept_cost} {
        set kept_cost $cost
        set kept [list $output $driver_x $driver_y $error $distance $latency]
      }
    }

    # Keep the best net, then try the tap's drive. A tap wire of 60 um or more runs relatively
    # slower at FF than the tree's cells, so the drive trades the two corners' errors. The tap stays
    # beside the driver: moved beside the bank pin, it hung 60 um of wire on the tree net and made
    # 83 port registers late.
    lassign $kept output driver_x driver_y error distance latency
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$output getNet]
    $buffer setLocation [expr {$driver_x + ($pin_x > $driver_x ? 1 : -1) * 2 * $unit}] $driver_y
    set kept_cell [[$buffer getMaster] getName]
    foreach cell {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[catch {pin_latency $bank/clk_core} trial]} {
        continue
      }
      set trial_error 0.0
      foreach corner {SS FF} {
        set trial_error [expr {max($trial_error, abs([dict get $trial $corner] - [dict get $target $corner]))}]
      }
      if {$trial_error < $error} {
        set error $trial_error
        set latency $trial
        set kept_cell $cell
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept_cell]
    puts [format "bank_clocks: %s tapped from %s by %s, %.0f um away, pin at %.1f ps (SS) and %.1f ps (FF), %.1f ps from the target" \
      $bank [[$output getNet] getName] $kept_cell $distance [dict get $latency SS] [dict get $latency FF] $error]
  }
  estimate_parasitics -placement
}
