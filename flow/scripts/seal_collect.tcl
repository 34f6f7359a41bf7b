# The top's seal collector, moved beside the drain queue SRAM after global placement and kept there
#
# The collector's choice is a loop inside one cycle: the four buffers' pointers give their empty
# flags, the round-robin pick takes one, and the pick pops that buffer and loads the push entry,
# which the drain queue writes into its SRAM. Left free, the placer kept the pointers of the southern
# banks' buffers beside those banks, about 250 um south of the pick and the push entry, and the loop
# crossed that distance twice (REL4 at fc7d21e: -68.1 ps at placement, -93.6 ps after the tree, and
# -111.1 ps at global route, at u_seal_collect.push_entry). The event capture registers read the
# bank pins a whole cycle ahead, so they stay where the placer put them, and every other register of
# the collector and the logic of its fan-in cone are kept in a region south of the SRAM. The detailed
# placer keeps every other cell out of a region, so the region is sized to the members' cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The registers, by name, and the logic between them and other registers. The buffers' entries
# join without their fan-in, which is wire from the event registers.
set registers {}
set cone_roots {}
foreach cell [get_cells u_seal_collect.*] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_seal_collect.event_* $name]} {
    continue
  }
  dict set registers $name $inst
  if {![string match *.g_entry* $name]} {
    lappend cone_roots $cell
  }
}
if {[dict size $registers] < 100} {
  error "seal collector: found only [dict size $registers] registers"
}
set members $registers
set d_pins [get_pins -of_objects $cone_roots -filter "direction == input"]
foreach cell [get_fanin -to $d_pins -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set inst_name [$inst getName]
  if {[dict exists $members $inst_name]} {
    continue
  }
  set master [$inst getMaster]
  # Other registers, clock gates and macros in the cone stay where their own paths put them
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  dict set members $inst_name $inst
}

set ram [$block findInst u_drain_queue.u_drain_queue_ram.g_256x34.u_macro]
if {$ram eq "NULL"} {
  error "seal collector: no drain queue SRAM"
}

# The region: 40 um of the spine under the SRAM's middle, its top edge 20 um below the SRAM, which
# leaves the drain queue's own logic beside the SRAM's pins, and as many rows as the members fill to 45%
set member_area 0
dict for {name inst} $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set ram_box [$ram getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set width [expr {40 * $dbu}]
set rows [expr {int(ceil($member_area / 0.45 / 40 * $dbu / $row_height))}]
set x0 [expr {([$ram_box xMin] + [$ram_box xMax] - $width) / 2}]
set x1 [expr {$x0 + $width}]
set y1 [expr {[$ram_box yMin] - 20 * $dbu}]
set y1 [expr {$row_origin + ($y1 - $row_origin) / $row_height * $row_height}]
set y0 [expr {$y1 - $rows * $row_height}]

# Ahead of the spreading, only block the region for the global placer, so that the spreading leaves
# it empty and the detailed placer has no other cells to push out of it
if {$::place_phase eq "block"} {
  lappend ::region_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  puts [format "seal collector: region blocked for the global placer in x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
  return
}
set region [odb::dbRegion_create $block seal_collect]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region seal_collect]
# Map the members' spread onto the region, keeping their order; detailed placement legalizes them
set xs {}
set ys {}
dict for {name inst} $members {
  lappend xs [[$inst getBBox] xMin]
  lappend ys [[$inst getBBox] yMin]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set spread_x [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
set spread_y [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
dict for {name inst} $members {
  $group addInst $inst
  set box [$inst getBBox]
  set x [expr {$x0 + ([$box xMin] - [lindex $xs 0]) * ($width - [$box getDX]) / $spread_x}]
  set y [expr {$y0 + ([$box yMin] - [lindex $ys 0]) * ($y1 - $y0 - [$box getDY]) / $spread_y}]
  $inst setLocation $x $y
}
puts [format "seal collector: %d registers and %d cells, %.0f um2, in x %.1f to %.1f um, y %.1f to %.1f um" \
  [dict size $registers] [dict size $members] $member_area [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
