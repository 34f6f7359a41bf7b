# Read-back of the hand-off views
set level $::env(LEVEL)
set views $::env(VIEWS)
set faults {}

# Stop on the faults found, after listing them all
proc finish {faults what} {
  foreach fault [lrange $faults 0 19] {
    puts "read back: $fault"
  }
  if {[llength $faults]} {
    error "read back: $what FAILED with [llength $faults] faults"
  }
  puts "read back: $what read"
}

# Link the final netlist with the cells and macros at one corner, in OpenSTA
proc read_netlist {level views corner} {
  suppress_msg 1212
  set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
  foreach lib [concat $::env($corner_libs) $::env(SRAM_LIBS)] {
    read_liberty $lib
  }
  if {$level eq "wcb_top"} {
    read_liberty $::env(BANK_LIB)
  }
  read_verilog $views/final.v
  link_design $level
  puts "read back: $views/final.v linked, [llength [get_cells *]] cells and [llength [get_ports *]] ports"
}

# Whether a driver pin has no net, or an input port's net reaches no pin
proc drives_nothing {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] == 1 && [get_ports -quiet -of_objects $net] eq ""}]
  }
  set net [get_nets -quiet $name]
  if {[get_ports -quiet $name] eq "" || $net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] == 0}]
}

# Read the view that READ_BACK names: the abstract, the constraints of one mode, or one corner
if {$::env(READ_BACK) eq "abstract"} {
  # Read the abstract in OpenROAD, into a fresh database with the technology alone
  set lef $views/$level.lef
  read_lef $::env(TECH_LEF)
  read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "read back: $lef has no macro $level"
  }

  # Compare it with the final database
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(INPUT)
  set block [[$reference getChip] getBlock]
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults [format "size %.3f x %.3f um, the layout's %.3f x %.3f um" [expr {[$master getWidth] / $unit}] \
      [expr {[$master getHeight] / $unit}] [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
  }

  # Check each port's direction, use and pin shapes
  set ports [$block getBTerms]
  if {[llength [$master getMTerms]] != [llength $ports]} {
    lappend faults "[llength [$master getMTerms]] pins, the layout has [llength $ports] ports"
  }
  foreach port $ports {
    set name [$port getName]
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
      lappend faults "no pin $name"
      continue
    }
    if {[$pin getIoType] ne [$port getIoType] || [$pin getSigType] ne [$port getSigType]} {
      lappend faults "pin $name is [$pin getIoType] [$pin getSigType], the port [$port getIoType] [$port getSigType]"
    }
    set shape [$pin getBBox]
    set placed [$port getBBox]
    if {[$shape xMin] != [$placed xMin] - [$die xMin] || [$shape yMin] != [$placed yMin] - [$die yMin] ||
        [$shape xMax] != [$placed xMax] - [$die xMin] || [$shape yMax] != [$placed yMax] - [$die yMin]} {
      lappend faults "pin $name is not where the layout places it"
    }
  }

  # Measure the obstructed area on each routing layer. Every layer from M1 up to the highest pin or
  # obstruction must be covered over the whole outline, less the keep-out that the layout leaves open.
  set covered [dict create]
  set highest 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die dx] || [$box yMax] > [$die dy]} {
      lappend faults "obstruction on [$layer getName] reaches outside the outline"
    }
    dict incr covered [$layer getName] [expr {wide([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set highest [expr {max($highest, [$layer getRoutingLevel])}]
  }
  foreach pin [$master getMTerms] {
    foreach mpin [$pin getMPins] {
      foreach box [$mpin getGeometry] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set open [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict incr open [[$box getTechLayer] getName] [expr {wide([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $highest} {
      continue
    }
    set name [$layer getName]
    set expected [expr {wide([$die dx]) * [$die dy] - ([dict exists $open $name] ? [dict get $open $name] : 0)}]
    set area [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
    if {$area != $expected} {
      lappend faults [format "obstruction on %s covers %.3f um2 of %.3f um2" $name \
        [expr {$area / $unit / $unit}] [expr {$expected / $unit / $unit}]]
    }
  }
  puts [format "read back: %s, macro %s of %.3f x %.3f um, %d pins, obstructions on M1 to %s" $lef $level \
    [expr {[$master getWidth] / $unit}] [expr {[$master getHeight] / $unit}] [llength [$master getMTerms]] \
    [[[[ord::get_db] getTech] findRoutingLayer $highest] getName]]
  finish $faults $lef
} elseif {$::env(READ_BACK) eq "mode"} {
  # Read the constraints of one mode, every object of which must be found
  read_netlist $level $views SS
  set sdc $views/${level}_$::env(MODE).sdc
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$status} {
    lappend faults $message
  }
  foreach line [split $report "\n"] {
    if {[string match "Warning*" $line] || [string match "Error*" $line]} {
      lappend faults $line
    }
  }
  if {![llength [all_clocks]]} {
    lappend faults "no clock defined"
  }
  puts "read back: $sdc defines [llength [all_clocks]] clocks"
  finish $faults $sdc
} else {
  # Read the netlist at one corner, then its parasitics and its timing view
  set corner $::env(CORNER)
  read_netlist $level $views $corner

  # Check that every driver with a load is annotated. The tree's dummy loads have no output net, the
  # AHB-Lite inputs that no register reads have no load, and two kept nets of the media write
  # (line_if_ready, line_if_waiting) keep their drivers after synthesis has copied their logic into
  # each load, so that nothing reads them.
  set spef $views/${level}_$corner.spef
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set unloaded 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
      puts "read back: $line"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      if {$section eq "unannotated" && [drives_nothing $name]} {
        incr unloaded
      } else {
        lappend faults "$section driver $name"
      }
    } elseif {[string trim $line] ne ""} {
      lappend faults "unexpected line in the annotation report: $line"
    }
  }
  if {$section eq ""} {
    lappend faults "no annotation report"
  }
  puts "read back: $spef, $unloaded drivers without a load left out"
  finish $faults $spef

  # Check the timing view for every port of the netlist, the clock arcs and the tree's latency
  set lib $views/${level}_$corner.lib
  read_liberty $lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    error "read back: $lib has no cell $level"
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_lib_pins -quiet ${level}_$corner/$level/$name]
    if {$pin eq ""} {
      lappend faults "no pin $name"
    } elseif {[get_property $pin direction] ne [get_property $port direction]} {
      lappend faults "pin $name is [get_property $pin direction], the port [get_property $port direction]"
    }
  }
  set roles [dict create]
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  foreach role {"Reg Clk to Q" setup hold "min clock tree path" "max clock tree path"} {
    if {![dict exists $roles $role]} {
      lappend faults "no $role arc"
    }
  }
  puts "read back: $lib arcs: [join [lmap {role count} $roles {string cat $count " " $role}] {, }]"
  finish $faults $lib
}
