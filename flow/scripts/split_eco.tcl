# Split ECO of the routed top on the late ECO's extracted wires: a buffer halfway along each long
# branch, clock branches too, whose far pins stand over the slew share; the loads of each crowded net
# that such a pin or a setup miss runs through shared among copies of its driver, each at the centre
# of its share; a stronger driver on the short nets left over the share; then the level routed again
# in whole
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Read the extracted wires ahead of the constraints, so that the port budgets count from the
# register that stands at the mean on these wires, as at sign-off
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl

proc summary {label} {
  puts [format "split eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d slew violations" \
    $label [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] \
    [sta::worst_slack -corner SS -min] [sta::max_slew_violation_count]]
}
summary "before"
report_check_types -max_slew -violators

set limit $::env(SLEW_LIMIT)
set threshold [expr {$limit * $::env(SLEW_SHARE)}]
set min_length $::env(SLEW_LENGTH)
set group_size $::env(SPLIT_GROUP)
set split_fanout $::env(SPLIT_FANOUT)

# Outlines of the hard blocks, where no cell can stand
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_block {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Driver and load pins of a net, and whether the driver is a cell that may be copied: one output,
# no clock pin, no hard block and no clock gate
proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}
proc copyable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$outputs == 1}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc timer_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}
proc is_clock {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}]
}

# Read every decision off the timer first, since a netlist change clears its values

# Nets on the worst path to each setup miss at SS that drive at least the split fanout
set setup_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![is_clock $net] && [llength [$net getITerms]] - 1 >= $split_fanout} {
      dict set setup_nets [$net getName] [get_full_name $pin]
    }
  }
}

# Nets with a load pin over the slew share, sorted by what mends them: a buffer halfway where the
# far pins lie at the given length or more from the driver, copies of the driver where the net has
# more loads than one share, else a stronger driver
set branch_nets [dict create]
set crowded_nets [dict create]
set weak_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  lassign [net_ends $net] driver loads
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set worst 0.0
  set far_length 0.0
  foreach load $loads {
    set slew [get_property [timer_pin $load] slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    lassign [$load getAvgXY] ok lx ly
    set worst [expr {max($worst, $slew)}]
    set far_length [expr {max($far_length, double(abs($lx - $dx) + abs($ly - $dy)) / $unit)}]
  }
  if {$worst == 0.0} {
    continue
  }
  set entry [list $worst $far_length [llength $loads]]
  if {$far_length >= $min_length} {
    dict set branch_nets [$net getName] $entry
  } elseif {[is_clock $net]} {
    puts [format "split eco: clock net %s (%.1f ps at %.1f um) left, a short clock net" [$net getName] $worst $far_length]
  } elseif {[llength $loads] > $group_size} {
    dict set crowded_nets [$net getName] $entry
  } else {
    dict set weak_nets [$net getName] $entry
  }
}
puts "split eco: [dict size $branch_nets] long branches, [dict size $crowded_nets] crowded nets and [dict size $weak_nets] weak drivers over [format %.0f $threshold] ps; [dict size $setup_nets] crowded nets on setup misses"

# What the ECO touches
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [pin_name $iterm]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# A buffer halfway between the driver and the farthest load over the share, for every load beyond
# that point. A clock branch takes the tree's own buffer. On REL8's late ECO the tree stage's branch
# from a level-4 buffer of clk_core to the bank 2 reset register (about 300 um) read 682.5 ps at
# that register's clock pin against the 320 ps limit.
set buffers 0
dict for {name entry} $branch_nets {
  lassign $entry worst far_length count
  set net [$block findNet $name]
  lassign [net_ends $net] driver loads
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  set far_distance 0
  foreach load $loads {
    lassign [$load getAvgXY] ok lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {[get_property [timer_pin $load] slew_max] > $threshold && $distance > $far_distance} {
      set far_distance $distance
      set far [list $lx $ly]
    }
  }
  lassign $far fx fy
  set x [expr {($dx + $fx) / 2}]
  set y [expr {($dy + $fy) / 2}]
  if {[in_block $x $y]} {
    puts [format "split eco: %s (%.1f ps over %.1f um) left, its middle lies in a hard block" $name $worst $far_length]
    continue
  }
  set beyond {}
  foreach load $loads {
    lassign [$load getAvgXY] ok lx ly
    if {abs($lx - $dx) + abs($ly - $dy) >= $far_distance / 2} {
      lappend beyond [timer_pin $load]
    }
  }
  set cell [expr {[is_clock $net] ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_R"}]
  insert_buffer -net [get_full_name [get_nets $name]] -load_pins $beyond -buffer_cell $cell \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name split_branch_$buffers -net_name split_branch_net_$buffers
  puts [format "split eco: %s (%.1f ps over %.1f um) buffered by %s at (%.1f, %.1f) um for %d of its %d loads" \
    $name $worst $far_length $cell [expr {double($x) / $unit}] [expr {double($y) / $unit}] [llength $beyond] $count]
  incr buffers
}

# The loads of a net shared among copies of its driver, at most the group size each, in bands along
# the longer side of their spread; each copy stands at the centre of its band and the driver keeps
# the band nearest it. On REL8's layout a BUFx24 drove 59 media write data multiplexers within about
# 10 um by 14 um, on the path from media_wr_ready that ended 39.3 ps short at SS, through 46 ps of
# wire and a 141 ps slew; and a BUFx16f drove 58 scan enables of readback registers within 15 um,
# up to 375.8 ps at the far ones.
set copies 0
proc split_net {name label} {
  global block group_size copies unit
  set net [$block findNet $name]
  lassign [net_ends $net] driver loads
  set inst [$driver getInst]
  if {![copyable $inst]} {
    puts "split eco: $name ($label) left, its driver [$inst getName] is not a plain gate"
    return
  }
  set count [llength $loads]
  set groups [expr {int(ceil(double($count) / $group_size))}]
  set points {}
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] ok lx ly
    lappend points [list $load $lx $ly]
    lappend xs $lx
    lappend ys $ly
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  set bands {}
  for {set g 0} {$g < $groups} {incr g} {
    set first [expr {$g * $count / $groups}]
    set last [expr {($g + 1) * $count / $groups - 1}]
    lappend bands [lrange $points $first $last]
  }

  # The driver keeps the band whose centre lies nearest it
  lassign [$driver getAvgXY] ok dx dy
  set kept -1
  set best 1e18
  set centres {}
  foreach band $bands {
    set sx 0.0
    set sy 0.0
    foreach point $band {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    set cx [expr {$sx / [llength $band]}]
    set cy [expr {$sy / [llength $band]}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $best} {
      set best $distance
      set kept [llength $centres]
      incr kept -1
    }
  }

  set master [$inst getMaster]
  set output_name [[$driver getMTerm] getName]
  set made 0
  set index -1
  foreach band $bands centre $centres {
    incr index
    if {$index == $kept} {
      continue
    }
    lassign $centre cx cy
    set copy [odb::dbInst_create $block $master "split_copy_$copies"]
    $copy setOrient [$inst getOrient]
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set new_net [odb::dbNet_create $block "split_copy_net_$copies"]
    [$copy findITerm $output_name] connect $new_net
    foreach point $band {
      set load [lindex $point 0]
      $load disconnect
      $load connect $new_net
    }
    incr copies
    incr made
  }
  puts [format "split eco: %s (%s) %d loads in %d bands, %d copies of %s %s" $name $label $count $groups $made \
    [$inst getName] [$master getName]]
}
dict for {name pin} $setup_nets {
  split_net $name "setup miss through $pin"
}
dict for {name entry} $crowded_nets {
  if {[dict exists $setup_nets $name]} {
    continue
  }
  lassign $entry worst far_length count
  split_net $name [format "%.1f ps at %.1f um" $worst $far_length]
}

# The drive of a master's name, such as 0.67 for xp67 and 1.5 for x1p5
proc drive {point whole fraction} {
  set value [expr {$point eq "p" ? double("0.$whole") : double($whole)}]
  if {$fraction ne ""} {
    set value [expr {$value + double("0.[string range $fraction 1 end]")}]
  }
  return $value
}

# The next stronger cell of a master's family and flavour, such as INVx2 for INVx1
proc stronger {master_name} {
  global db
  if {![regexp {^([A-Z0-9]+?)x(p?)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $master_name -> base point whole fraction f flavour]} {
    return ""
  }
  set own [drive $point $whole $fraction]
  set best ""
  set best_drive 1e9
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z0-9]+?)x(p?)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $name -> b p w fr ff fl]} {
        continue
      }
      if {$b ne $base || $fl ne $flavour || $ff ne $f} {
        continue
      }
      set value [drive $p $w $fr]
      if {$value > $own && $value < $best_drive} {
        set best $name
        set best_drive $value
      }
    }
  }
  return $best
}
set resized_count 0
dict for {name entry} $weak_nets {
  lassign $entry worst far_length count
  set net [$block findNet $name]
  lassign [net_ends $net] driver loads
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set stronger_name [stronger $original]
  if {$stronger_name eq "" || [$inst findITerm CLK] ne "NULL"} {
    puts [format "split eco: %s (%.1f ps at %.1f um) left, %s has no stronger cell to take" $name $worst $far_length $original]
    continue
  }
  $inst swapMaster [$db findMaster $stronger_name]
  puts [format "split eco: %s (%.1f ps at %.1f um) driver %s from %s to %s" $name $worst $far_length [$inst getName] \
    $original $stronger_name]
  incr resized_count
}
puts "split eco: $buffers branch buffers, $copies driver copies, $resized_count stronger drivers"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] && \
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net whose pins changed or whose cells moved
set pins_after [net_pins]
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [$inst getLocation] || \
      [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set moved $name 1
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
puts "split eco: $added cells added, $resized_count resized, [dict size $moved] nets to route again"
if {[dict size $moved] == 0} {
  puts "split eco: nothing changed, the routed level is kept"
  file copy -force $::env(SPEF) [file rootname $::env(OUTPUT)].spef
  write_db $::env(OUTPUT)
  exit
}
# Route the level again in whole, as the timing and late ECOs do. On REL8's late ECO database the
# incremental global router, started ahead of these changes, left the detailed router 896 violations
# after five iterations and a connectivity error (DRT-0206) on an input port's net.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-$top_layer 0.15
pin_access
global_route
set iterations {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set iterations [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
route_eco $block $::env(DRC_REPORT) $iterations
puts "split eco: [count_violations $::env(DRC_REPORT)] route violations left"
write_db $::env(OUTPUT)

# Time the result on its extracted wires, with the constraints read again so that the port budgets
# count from the register at the mean on the new wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
read_spef -corner SS [file rootname $::env(OUTPUT)].spef
read_spef -corner FF [file rootname $::env(OUTPUT)].spef
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
summary "after"
report_check_types -max_slew -violators
