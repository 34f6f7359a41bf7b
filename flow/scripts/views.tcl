# Hand-off views of a finished level at one corner
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT)
set views $::env(VIEWS)
set name "$::env(LEVEL)_$::env(CORNER)"

# Extract the routed wires at this corner before the constraints measure the tree's latency
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$name.spef
puts "views: $views/$name.spef written"

# The extraction stays in the database until the timer reads it back: without this, the timing
# view was written with no wire delay at all (the bank's worst setup slack read 83.1 ps before and
# 2.9 ps after it, at SS).
read_spef $views/$name.spef

# Read the functional constraints on the built tree, without the clock port's driver, which
# write_timing_model would count into every arc
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)

# Write the timing view
write_timing_model -library_name $name -cell_name $::env(LEVEL) $views/$name.lib
puts "views: $views/$name.lib written"

# Rectangles of a list that remain outside a hole
proc cut_hole {rects hole} {
  lassign $hole left bottom right top
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
      lappend pieces $rect
      continue
    }
    set middle_left [expr {max($x0, $left)}]
    set middle_right [expr {min($x1, $right)}]
    foreach piece [list [list $x0 $y0 $left $y1] [list $right $y0 $x1 $y1] \
        [list $middle_left $y0 $middle_right $bottom] [list $middle_left $top $middle_right $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px0 < $px1 && $py0 < $py1} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

# Write the abstract once, in the slow corner's session
if {[info exists ::env(LEF)] && $::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  # Collect the keep-out: routing obstructions by layer, and placement blockages for the implants
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set holes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set placement_holes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend placement_holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Cover the whole outline on every layer that the tool found occupied, less the keep-out where the
  # chip places its process monitor. The tool covers the occupied area alone, which once left 0.25 um
  # strips open along two edges of the bank's abstract, and the router above shorted a wire there.
  set file [open $::env(LEF)]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "views: no obstruction in $::env(LEF)"
  }
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set obstruction "\n  OBS\n"
  foreach {line layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start end]] {
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    if {[[$tech findLayer $layer] getType] eq "IMPLANT"} {
      set layer_holes $placement_holes
    } elseif {[dict exists $holes $layer]} {
      set layer_holes [dict get $holes $layer]
    } else {
      set layer_holes {}
    }
    foreach hole $layer_holes {
      set rects [cut_hole $rects $hole]
    }
    append obstruction "    LAYER $layer ;\n"
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {$x0 / $unit}] [expr {$y0 / $unit}] [expr {$x1 / $unit}] [expr {$y1 / $unit}]]
    }
  }
  append obstruction "  END\nEND $::env(LEVEL)\nEND LIBRARY\n"
  set file [open $::env(LEF) w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstruction"
  close $file
  puts "views: $::env(LEF) written"
}
