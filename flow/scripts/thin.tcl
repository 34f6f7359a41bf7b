# Room for the router in over-full tiles of a placed level. The top's band of readback input
# registers and their hold delay cells beside the north edge filled 92 to 99% of its rows in 2 um
# by 3 um tiles on T42's late ECO database (and 96 to 105% of 5 um tiles), and every whole route
# of that layout left its violations there (2 in T37, 9 in T42, against the via stacks of an M5
# core strap). Moving the cells of the violations' boxes into their full neighbours moved the
# violations with them (183 after one round, T43). This step takes cells with setup slack to spare
# out of each tile that is fuller than a limit, into the nearest tiles with room, until the tile is
# down to a target, before the level is routed.

# Row area in square tiles of the given side, keyed by column and row of the tile
proc tile_rows {block side} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $side}]} {$x * $side < [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $side}]} {$y * $side < [$box yMax]} {incr y} {
        set dx [expr {min([$box xMax], ($x + 1) * $side) - max([$box xMin], $x * $side)}]
        set dy [expr {min([$box yMax], ($y + 1) * $side) - max([$box yMin], $y * $side)}]
        dict incr rows "$x $y" [expr {$dx * $dy}]
      }
    }
  }
  return $rows
}

# Cell area over row area in each tile that has rows
proc tile_fill {block side rows} {
  set fill [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $side}]} {$x * $side < [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $side}]} {$y * $side < [$box yMax]} {incr y} {
        set dx [expr {min([$box xMax], ($x + 1) * $side) - max([$box xMin], $x * $side)}]
        set dy [expr {min([$box yMax], ($y + 1) * $side) - max([$box yMin], $y * $side)}]
        dict incr fill "$x $y" [expr {$dx * $dy}]
      }
    }
  }
  set result [dict create]
  dict for {tile area} $rows {
    if {$area > 0} {
      dict set result $tile [expr {([dict exists $fill $tile] ? [dict get $fill $tile] : 0) / double($area)}]
    }
  }
  return $result
}

# Worst slack of the given kind (slack_max or slack_min) at a cell's output pins, in ps, or nothing
# where no output is timed. The look-up goes by the instance, since a name with a bus bit reads as a
# pattern in get_cells.
proc output_slack {inst property} {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    return ""
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoint of the worst setup path through a cell's outputs, or nothing for an unconstrained cell
proc worst_endpoint {inst} {
  set pins [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"]
  if {![llength $pins]} {
    return ""
  }
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_full_name [[lindex $paths 0] pin]]
}

# A coordinate moved down or up to the nearest point of a grid of the given origin and pitch
proc snap_down {value origin pitch} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}
proc snap_up {value origin pitch} {
  return [expr {$origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch}]
}

# Move logic cells with at least the given setup slack (ps) out of every tile filled above the
# limit, the ones with the most slack first, until the tile is at the target, and at most one cell
# on the worst path to each endpoint. A delay cell moved 10 to 21 um cost 24 to 43 ps on the
# placement estimate of REL2's timing ECO database. Registers, clock cells, fixed cells, cells
# within the hold margin and untimed cells stay: the scan enable's repeaters, then untimed behind a
# false path, moved in T45 and left 61 scan enable pins of the readback registers over the slew
# limit, and the host data inputs' hold cells missed hold by 2.1 ps at FF after the route. The moved cells go to tiles below the target, in up to three passes:
# a tile that the moves fill above the limit is thinned in the next, and no cell goes back to a
# tile that was above the target. Returns the number of cells moved.
proc thin_tiles {block side_um limit target slack_margin hold_margin} {
  set unit [$block getDbUnitsPerMicron]
  set side [expr {round($side_um * $unit)}]
  set rows [tile_rows $block $side]
  set fill [tile_fill $block $side $rows]
  set first_fill $fill
  set blocked [dict create]
  set moved [dict create]
  set endpoints [dict create]
  set passes 0
  set stayed 0
  set first_row [lindex [$block getRows] 0]
  lassign [$first_row getOrigin] x0 y0
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set full {}
    dict for {tile ratio} $fill {
      if {$ratio > $limit} {
        lappend full $tile
      }
      if {$ratio > $target} {
        dict set blocked $tile 1
      }
    }
    if {![llength $full]} {
      break
    }

    # Candidates of each full tile by the tile that holds their origin
    set candidates [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master isSequential] \
            || [$inst isDoNotTouch]} {
        continue
      }
      lassign [$inst getLocation] x y
      set tile "[expr {$x / $side}] [expr {$y / $side}]"
      if {[lsearch -exact $full $tile] < 0} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$iterm isClocked])} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict lappend candidates $tile $inst
      }
    }
    set moving {}
    foreach tile $full {
      set excess [expr {([dict get $fill $tile] - $target) * [dict get $rows $tile]}]
      set ranked {}
      if {[dict exists $candidates $tile]} {
        foreach inst [dict get $candidates $tile] {
          set slack [output_slack $inst slack_max]
          set hold [output_slack $inst slack_min]
          if {$slack ne "" && $slack >= $slack_margin && ($hold eq "" || $hold >= $hold_margin)} {
            lappend ranked [list $slack $inst]
          }
        }
      }
      foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$excess <= 0} {
          break
        }
        set inst [lindex $entry 1]
        set endpoint [worst_endpoint $inst]
        if {$endpoint ne "" && [dict exists $endpoints $endpoint]} {
          continue
        }
        dict set endpoints $endpoint 1
        set box [$inst getBBox]
        set excess [expr {$excess - double([$box getDX]) * [$box getDY]}]
        lappend moving $inst
      }
    }
    if {![llength $moving]} {
      break
    }
    set passes $pass

    # Block every tile above the target, lock every other cell, and legalize. A tile's edges fall
    # inside sites and rows (5 um against 0.054 um sites and 0.27 um rows), so each blockage is
    # widened to whole sites and rows, the partial ones at its edges included.
    set blockages {}
    dict for {tile flag} $blocked {
      lassign $tile x y
      lappend blockages [odb::dbBlockage_create $block \
        [snap_down [expr {$x * $side}] $x0 $site_width] [snap_down [expr {$y * $side}] $y0 $row_height] \
        [snap_up [expr {($x + 1) * $side}] $x0 $site_width] [snap_up [expr {($y + 1) * $side}] $y0 $row_height]]
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $moving {
      if {![dict exists $moved [$inst getName]]} {
        dict set moved [$inst getName] [$inst getLocation]
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    # A moved cell whose origin the legalizer left in a blocked tile stays where it was put, on a
    # legal site, and is named here and counted in the summary; the fill measured below counts it
    # where it stands. Members of a placement region, such as the seal collector's, are held in
    # their region by the legalizer and stay where they were when their tile is blocked.
    foreach inst $moving {
      lassign [$inst getLocation] x y
      if {[dict exists $blocked "[expr {$x / $side}] [expr {$y / $side}]"]} {
        set box [$inst getBBox]
        set from [dict get $moved [$inst getName]]
        puts [format "thin: %s (%s) stays in blocked tile %d %d at (%.3f, %.3f) to (%.3f, %.3f) um, from (%.3f, %.3f) um" \
          [$inst getName] [[$inst getMaster] getName] [expr {$x / $side}] [expr {$y / $side}] \
          [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
          [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}] \
          [expr {[lindex $from 0] / double($unit)}] [expr {[lindex $from 1] / double($unit)}]]
        incr stayed
      }
    }
    set fill [tile_fill $block $side $rows]
    puts "thin: pass $pass: [llength $full] tiles above [expr {round($limit * 100)}]%, [llength $moving] cells moved"
  }
  check_placement -verbose

  # Report the distances and the fill before and after
  set farthest 0
  set total 0
  dict for {name location} $moved {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] nx ny
    set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($unit)}]
    set farthest [expr {max($farthest, $distance)}]
    set total [expr {$total + $distance}]
  }
  set worst_before 0
  set worst_after 0
  set over_before 0
  set over 0
  dict for {tile ratio} $fill {
    set before [dict get $first_fill $tile]
    set worst_before [expr {max($worst_before, $before)}]
    set worst_after [expr {max($worst_after, $ratio)}]
    incr over_before [expr {$before > $limit}]
    incr over [expr {$ratio > $limit}]
  }
  set count [dict size $moved]
  puts [format "thin: %d passes, %d cells moved (mean %.2f um, farthest %.2f um), %d left in a blocked tile; %.1f um tiles above %d%%: %d before, %d after; fullest %.0f%% before, %.0f%% after" \
    $passes $count [expr {$count ? $total / $count : 0}] $farthest $stayed $side_um [expr {round($limit * 100)}] \
    $over_before $over [expr {$worst_before * 100}] [expr {$worst_after * 100}]]
  return $count
}
