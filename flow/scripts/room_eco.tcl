# Room ECO of the routed top: where the late ECO's route left violations, the cells under and beside
# each one move out of a box around it, and their nets and the nets of the violations are routed
# again. T37 (2 violations) and T42 (9) left theirs at one spot, (248.7, 407.4) um on M3 and M4,
# against the via stacks of a VSS and a VDD core strap, in the band of readback input registers and
# their hold delay cells beside the north edge, where the cells fill 92 to 99% of each 2 um by 3 um
# tile (T42's late ECO database). Rerouting the same nets in place took T42 from 3 to 7 to 9
# violations. With the cells moved, the router has the tracks beside the via stacks to itself.
# The routed level carries each net's guides, which the detailed router reads.
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Read the extracted wires ahead of the constraints, as the other ECO stages of the top do
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set_global_routing_layer_adjustment M2-$top_layer 0.15

proc summary {label} {
  puts [format "room eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $label \
    [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] [sta::worst_slack -corner SS -min]]
}

# The violations of a router report: each one's box in database units and the nets that it names
proc read_violations {report_file} {
  global unit
  set violations {}
  set report [open $report_file]
  set nets {}
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      set nets {}
    } elseif {[regexp {srcs:} $line]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> \
                 x0 y0 x1 y1 layer]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $unit)}]
      }
      lappend violations [list $box $layer $nets]
    } elseif {[string trim $line] ne ""} {
      error "room eco: line not understood in $report_file: $line"
    }
  }
  close $report
  return $violations
}

# A net of the report, which escapes some bus bits and not others
proc report_net {name} {
  global block
  foreach candidate [list $name [string map {\\ ""} $name] [string map {\\ "" [ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "room eco: net $name of the report is not in the database"
}

# Whether a cell is one that the stage may move: placed logic, not a tap, a filler or a macro
proc movable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  return [expr {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && \
    ![string match DECAP* [$master getName]]}]
}

set violations [read_violations $::env(DRC_IN)]
file copy -force $::env(DRC_IN) $::env(DRC_REPORT)
puts "room eco: [llength $violations] route violations in $::env(DRC_IN)"
if {![llength $violations]} {
  puts "room eco: nothing to do, the routed level is kept"
  file copy -force $::env(SPEF) [file rootname $::env(OUTPUT)].spef
  write_db $::env(OUTPUT)
  exit
}
summary "before"

# Each round widens the box around what is left by the margin once more
set margin [expr {round($::env(ROOM_MARGIN) * $unit)}]
for {set round 1} {$round <= $::env(ROOM_ROUNDS) && [llength $violations]} {incr round} {
  set reach [expr {$round * $margin}]

  # A hard placement blockage over each box, and the cells in it free to move
  set blockages {}
  set boxes {}
  set moving {}
  set nets [dict create]
  foreach violation $violations {
    lassign $violation box layer names
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    lappend boxes $box
    lappend blockages [odb::dbBlockage_create $block {*}$box]
    foreach name $names {
      set net [report_net $name]
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![movable $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
        lappend moving $inst
        break
      }
    }
  }

  # Legalize with every other cell locked, so that only the cells in the boxes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $moving {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set farthest 0
  foreach inst $moving {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($unit)}]
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
        error "room eco: [$inst getName] is still inside a box after legalization"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
  puts [format "room eco: round %d: %d violations, boxes widened by %.2f um, %d of %d cells moved (farthest %.2f um), %d nets routed again" \
    $round [llength $violations] [expr {$reach / double($unit)}] $moved [llength $moving] $farthest [dict size $nets]]

  # Route those nets again on the guides that the database keeps. With the incremental global router between the move and the route (its
  # -start_incremental and -end_incremental on a fresh session), T42's first round ended the
  # router's first iteration at 5,442 violations on M1 to M7 (T43), and was stopped.
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_eco $block $::env(DRC_REPORT) [list -droute_end_iter $::env(ECO_ITERATIONS)]
  set violations [read_violations $::env(DRC_REPORT)]
  puts "room eco: round $round: [llength $violations] route violations left"
}
puts "room eco: [llength $violations] route violations left"
write_db $::env(OUTPUT)

# Time the result on its extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
read_spef -corner SS [file rootname $::env(OUTPUT)].spef
read_spef -corner FF [file rootname $::env(OUTPUT)].spef
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
summary "after"
