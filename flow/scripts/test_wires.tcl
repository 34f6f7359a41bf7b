# Test wire repeaters of the top

# Repeater cell, spacing and distance of a lane from a bank edge, in um. The scan inputs into the
# banks are timed in the functional mode with 355 ps outside and about 290 ps from port to bank
# pin: BUFx4f repeaters 150 um apart took 407 ps on bank 2's scan_in[1] path.
set repeater_cell BUFx12f_ASAP7_75t_R
set spacing [expr {min($::env(MAX_WIRE_LENGTH), 100.0)}]
set lane_offset 4.0
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Find the banks and the spine between the two columns
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
set banks {}
set bank_insts {}
set spine_west -1e9
set spine_east 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcb_bank"} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  lappend banks $outline
  lappend bank_insts $inst
  if {[lindex $outline 2] < $middle} {
    set spine_west [expr {max($spine_west, [lindex $outline 2])}]
  } else {
    set spine_east [expr {min($spine_east, [lindex $outline 0])}]
  }
}
puts [format "test wires: %d banks, spine from x %.3f to %.3f um" [llength $banks] $spine_west $spine_east]

# Geometry against the banks, in um. A bank pin lies on the outline, so the outline is shrunk by
# 1 um before a wire is taken to cross it.
proc line_crosses_bank {x0 y0 x1 y1} {
  foreach box $::banks {
    lassign $box left bottom right top
    set left [expr {$left + 1.0}]
    set bottom [expr {$bottom + 1.0}]
    set right [expr {$right - 1.0}]
    set top [expr {$top - 1.0}]
    set enter 0.0
    set leave 1.0
    set inside 1
    foreach {start delta low high} [list $x0 [expr {$x1 - $x0}] $left $right \
        $y0 [expr {$y1 - $y0}] $bottom $top] {
      if {abs($delta) < 1e-9} {
        if {$start <= $low || $start >= $high} {
          set inside 0
        }
        continue
      }
      set near [expr {($low - $start) / $delta}]
      set far [expr {($high - $start) / $delta}]
      if {$near > $far} {
        lassign [list $near $far] far near
      }
      set enter [expr {max($enter, $near)}]
      set leave [expr {min($leave, $far)}]
    }
    if {$inside && $enter < $leave} {
      return 1
    }
  }
  return 0
}

proc corner_free {x0 y0 x1 y1 corner_x corner_y} {
  expr {![line_crosses_bank $x0 $y0 $corner_x $corner_y] && ![line_crosses_bank $corner_x $corner_y $x1 $y1]}
}

# A hop needs a planned path when both of its L routes cross a bank, or when it is longer than the
# spacing and its straight line, on which the repair places its buffers, crosses one
proc hop_crosses {x0 y0 x1 y1} {
  if {abs($x1 - $x0) + abs($y1 - $y0) > $::spacing && [line_crosses_bank $x0 $y0 $x1 $y1]} {
    return 1
  }
  expr {![corner_free $x0 $y0 $x1 $y1 $x1 $y0] && ![corner_free $x0 $y0 $x1 $y1 $x0 $y1]}
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / $::unit}] [expr {$y / $::unit}]
}

proc inst_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# Netlist tracing through buffers
set buffer_masters [dict create]
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $master]} {
    set cell [get_lib_cells -quiet $master]
    dict set ::buffer_masters $master [expr {[llength $cell] && [get_property $cell is_buffer]}]
  }
  dict get $::buffer_masters $master
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc buffer_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
}

# A buffer next to a port is kept as the port's own buffer, and a kept repeater ends a chain
proc chain_buffer {inst} {
  if {![is_buffer $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# Trace back from a load to the net of its source, collecting the buffers from source to load
proc trace_source {load} {
  set chain {}
  set net [$load getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![chain_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set net [[buffer_pin $inst 0] getNet]
  }
  list $net $chain
}

# Trace forward from a source net to every load behind its buffers
proc trace_loads {net chain} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[chain_buffer $inst]} {
      set output [[buffer_pin $inst 1] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[trace_loads $output [concat $chain [list $inst]]]
        continue
      }
    }
    lappend loads [list $iterm $chain]
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the connections with a bank pin at one end, the connections into output ports, and
# those of input ports whose loads stand together, such as the reset synchronizers. The loads of a
# connection share its repeaters.
set connections [dict create]
set clock_nets {}
foreach clock [all_clocks] {
  foreach clock_port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $clock_port]] getNet]
  }
}
proc add_connection {key source loads chains} {
  if {[lsearch -exact $::clock_nets $source] >= 0 || [$source getSigType] ne "SIGNAL"} {
    return
  }
  dict set ::connections $key [list $source $loads $chains]
}

foreach bank $bank_insts {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [trace_source $iterm] source chain
      add_connection $iterm $source [list $iterm] [list $chain]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [trace_loads $net {}] {
        lassign $load load_pin chain
        add_connection $load_pin $net [list $load_pin] [list $chain]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_buffer [net_driver $net]
    if {$port_buffer ne "" && ![string match *dbBTerm* $port_buffer] && [is_buffer [$port_buffer getInst]]} {
      set load [buffer_pin [$port_buffer getInst] 0]
      lassign [trace_source $load] source chain
      add_connection $load $source [list $load] [list $chain]
    }
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set port_loads [$net getITerms]
    if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
      continue
    }
    set source [[buffer_pin [[lindex $port_loads 0] getInst] 1] getNet]
    set loads {}
    set chains {}
    set xs {}
    set ys {}
    foreach load [trace_loads $source {}] {
      lassign $load load_pin chain
      set load_inst [$load_pin getInst]
      if {[lsearch -exact $bank_insts $load_inst] >= 0 || [is_buffer $load_inst]} {
        continue
      }
      lappend loads $load_pin
      lappend chains $chain
      lassign [term_location $load_pin] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $loads] && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $spacing / 2.0} {
      add_connection $bterm $source $loads $chains
    }
  }
}
puts "test wires: [dict size $connections] connections at bank pins and ports"

# Select the connections whose wire, or one of its hops, crosses a bank, and those that reach a
# pin over the slew limit
set slew_limit [sta::max_slew_check_limit]
set selected {}
set crossing 0
set slow 0
dict for {key connection} $connections {
  lassign $connection source loads chains
  set driver [net_driver $source]
  if {$driver eq ""} {
    continue
  }
  set reason ""
  set pins {}
  foreach load $loads chain $chains {
    set points [list [term_location $driver]]
    foreach inst $chain {
      lappend points [inst_location $inst]
      lappend pins [buffer_pin $inst 0]
    }
    lappend points [term_location $load]
    lappend pins $load
    if {[hop_crosses {*}[lindex $points 0] {*}[lindex $points end]]} {
      set reason crossing
    }
    for {set hop 1} {$hop < [llength $points]} {incr hop} {
      if {[hop_crosses {*}[lindex $points [expr {$hop - 1}]] {*}[lindex $points $hop]]} {
        set reason crossing
      }
    }
  }
  if {$reason eq ""} {
    foreach pin $pins {
      if {[get_property [get_pins [pin_name $pin]] slew_max] > $slew_limit} {
        set reason slew
        break
      }
    }
  }
  if {$reason eq "crossing"} {
    incr crossing
  } elseif {$reason eq "slew"} {
    incr slow
  } else {
    continue
  }
  set chain_names [lmap chain $chains {lmap inst $chain {$inst getName}}]
  lappend selected [list $source $driver $loads $chain_names]
}
puts "test wires: $crossing connections cross a bank, $slow reach a pin over [format %.0f $slew_limit] ps"

# Plan a path from the source row to a lane of the spine, along the lane, and over to the load.
# Every leg then runs in a strip, a column channel or the spine.
proc spine_lane {x} {
  expr {min(max($x, $::spine_west + $::lane_offset), $::spine_east - $::lane_offset)}
}

proc in_spine {x} {
  expr {$x >= $::spine_west - 1.0 && $x <= $::spine_east + 1.0}
}

proc plan_path {source_x source_y load_x load_y} {
  if {[in_spine $source_x]} {
    set lane [spine_lane $source_x]
  } elseif {[in_spine $load_x]} {
    set lane [spine_lane $load_x]
  } else {
    set lane [spine_lane [expr {abs($source_x - $::spine_west) < abs($source_x - $::spine_east) ? $::spine_west : $::spine_east}]]
  }
  set path [list [list $source_x $source_y]]
  foreach point [list [list $lane $source_y] [list $lane $load_y] [list $load_x $load_y]] {
    lassign [lindex $path end] last_x last_y
    lassign $point x y
    if {abs($x - $last_x) + abs($y - $last_y) > 0.5} {
      lappend path $point
    } elseif {[llength $path] > 1 && $point eq [list $load_x $load_y]} {
      lset path end $point
    }
  }
  return $path
}

# Place stations along the path: every corner, the first one within half the spacing, since the
# source may be a weak cell, and the rest at most the spacing apart
proc path_stations {path} {
  set corners {}
  set length 0.0
  for {set leg 1} {$leg < [llength $path]} {incr leg} {
    lassign [lindex $path [expr {$leg - 1}]] x0 y0
    lassign [lindex $path $leg] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$leg < [llength $path] - 1} {
      lappend corners $length
    }
  }
  set marks [concat 0.0 $corners $length]
  if {[lindex $marks 1] > $::spacing / 2.0} {
    set marks [linsert $marks 1 [expr {$::spacing / 2.0}]]
  }
  set stations {}
  for {set mark 1} {$mark < [llength $marks]} {incr mark} {
    set start [lindex $marks [expr {$mark - 1}]]
    set end [lindex $marks $mark]
    set pieces [expr {max(1, int(ceil(($end - $start) / $::spacing - 1e-6)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      lappend stations [list [expr {$start + ($end - $start) * $piece / $pieces}] \
        [expr {$piece == $pieces && [lsearch -exact -real $corners $end] >= 0}]]
    }
  }
  return [lrange $stations 0 end-1]
}

proc path_point {path distance} {
  for {set leg 1} {$leg < [llength $path]} {incr leg} {
    lassign [lindex $path [expr {$leg - 1}]] x0 y0
    lassign [lindex $path $leg] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length + 1e-6 || $leg == [llength $path] - 1} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Drop a corner repeater where its neighbours reach each other in the spacing by either L route,
# or in half of it from the source
proc prune_corners {points} {
  set index 1
  while {$index < [llength $points] - 1} {
    lassign [lindex $points $index] x y corner
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points [expr {$index + 1}]] x1 y1
    set reach [expr {$index == 1 ? $::spacing / 2.0 : $::spacing}]
    if {$corner && abs($x1 - $x0) + abs($y1 - $y0) <= $reach \
        && ![line_crosses_bank $x0 $y0 $x1 $y1] \
        && [corner_free $x0 $y0 $x1 $y1 $x1 $y0] && [corner_free $x0 $y0 $x1 $y1 $x0 $y1]} {
      set points [lreplace $points $index $index]
    } else {
      incr index
    }
  }
  return $points
}

# Delete the old buffers of a chain that no longer drive anything, from the load back. Chains are
# held by name, since the loads of one source share their buffers.
proc remove_idle_chain {chain} {
  foreach name [lreverse $chain] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[buffer_pin $inst 1] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      return
    }
    delete_instance [get_cells $name]
    if {$output ne "NULL"} {
      delete_net [get_nets [$output getName]]
    }
  }
}

# Stand a port buffer that lies over a bank beside its pin, at either end of a connection. The port
# buffers and the repair's buffers are not yet legalized here, and one of the top's scan input
# buffers stood at the east edge over bank 3, where no path could start.
proc inside_bank {x y} {
  foreach box $::banks {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc port_side_location {term} {
  set location [term_location $term]
  if {[string match *dbBTerm* $term] || ![inside_bank {*}$location]} {
    return $location
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return $location
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    lassign [term_location [lindex [$net getBTerms] 0]] pin_x pin_y
    set die [$::block getDieArea]
    set x [expr {min(max($pin_x, [$die xMin] / $::unit + 2.0), [$die xMax] / $::unit - 2.0)}]
    set y [expr {min(max($pin_y, [$die yMin] / $::unit + 2.0), [$die yMax] / $::unit - 2.0)}]
    $inst setLocation [expr {int($x * $::unit)}] [expr {int($y * $::unit)}]
    puts [format "test wires: %s moved beside its pin at (%.1f, %.1f)" [$inst getName] $x $y]
    return [term_location $term]
  }
  return $location
}

# Plan the repeater points of every selected connection, with the last repeater at the middle of
# its loads
set plans {}
set longest 0.0
set failed 0
foreach entry $selected {
  lassign $entry source driver loads chains
  set load_x 0.0
  set load_y 0.0
  set load_names {}
  foreach load $loads {
    lassign [port_side_location $load] x y
    set load_x [expr {$load_x + $x / [llength $loads]}]
    set load_y [expr {$load_y + $y / [llength $loads]}]
    lappend load_names [pin_name $load]
  }
  set path [plan_path {*}[port_side_location $driver] $load_x $load_y]
  set blocked 0
  for {set leg 1} {$leg < [llength $path]} {incr leg} {
    if {[line_crosses_bank {*}[lindex $path [expr {$leg - 1}]] {*}[lindex $path $leg]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    puts "test wires: no free path for [lindex $load_names 0] from [$source getName]: $path"
    incr failed
    continue
  }

  set points [list [concat [lindex $path 0] 0]]
  foreach station [path_stations $path] {
    lassign $station distance corner
    lappend points [concat [path_point $path $distance] $corner]
  }
  lappend points [concat [lindex $path end] 0]
  set points [prune_corners $points]
  for {set hop 1} {$hop < [llength $points]} {incr hop} {
    lassign [lindex $points [expr {$hop - 1}]] x0 y0
    lassign [lindex $points $hop] x1 y1
    set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  if {[string match *dbBTerm* $driver]} {
    set source_pin [get_ports [$driver getName]]
  } else {
    set source_pin [get_pins [pin_name $driver]]
  }
  lappend plans [list $source_pin $load_names $chains [lrange $points 1 end-1]]
}
if {$failed} {
  error "test wires: $failed connections have no path clear of the banks"
}

# Move every load onto its source net and delete the old buffers that are left idle
set cells_before [llength [$block getInsts]]
foreach plan $plans {
  lassign $plan source_pin load_names chains
  set source_net [get_nets -of_objects $source_pin]
  foreach load $load_names {
    disconnect_pin [get_nets -of_objects [get_pins $load]] [get_pins $load]
    connect_pin $source_net [get_pins $load]
  }
  foreach chain $chains {
    remove_idle_chain $chain
  }
}
set removed [expr {$cells_before - [llength [$block getInsts]]}]

# Insert the repeaters from each source towards its loads. The estimate is made again first,
# because insert_buffer stops on the parasitics of the edited nets (EST-0104). The repeaters are
# kept from later repair: the long-wire repair puts its buffers on the straight line between two
# pins, legalization moved those on a bank far off, and the setup repair of the later stages
# removed them, which left up to 1.6 ns of slew at the bank pins.
estimate_parasitics -placement
set repeaters {}
foreach plan $plans {
  lassign $plan source_pin load_names chains points
  foreach point $points {
    lassign $point x y
    lappend repeaters [insert_buffer -load_pins $load_names -location [list $x $y] \
      -buffer_cell $repeater_cell -buffer_name test_wire]
  }
}

# Join the repeaters to the supplies before they are kept from repair: the final global_connect
# passes over dont_touch instances, and the top's whole run found 778 repeater supply pins on no net.
global_connect
foreach repeater $repeaters {
  set_dont_touch $repeater
}
set repeaters [llength $repeaters]
puts [format "test wires: %d repeaters on %d connections, %d old buffers removed, longest hop %.1f um" \
  $repeaters [llength $plans] $removed $longest]
