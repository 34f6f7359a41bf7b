# The top's seal collector, moved beside the drain queue SRAM after global placement and kept there
#
# The collector's choice is a loop inside one cycle: the four buffers' pointers give their empty
# flags, the round-robin pick takes one, and the pick pops that buffer and loads the push entry,
# which the drain queue writes into its SRAM. Left free, the placer kept the pointers of the southern
# banks' buffers beside those banks, about 250 um south of the pick and the push entry, and the loop
# crossed that distance twice (REL4 at fc7d21e: -68.1 ps at placement, -93.6 ps after the tree, and
# -111.1 ps at global route, at u_seal_collect.push_entry). The event capture registers read the
# bank pins a whole cycle ahead, so they stay where the placer put them, and every other register of
# the collector and the logic of its fan-in cone are kept in a region south of the SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The region: the spine between the bank columns, less 20 um each side, from 85 um below the SRAM's
# top edge to that edge
set ram [$block findInst u_drain_queue.u_drain_queue_ram.g_256x34.u_macro]
if {$ram eq "NULL"} {
  error "seal collector: no drain queue SRAM"
}
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcb_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == 0} {
    set west [$box xMax]
  } else {
    set east [$box xMin]
  }
}
if {$west eq "" || $east eq ""} {
  error "seal collector: bank columns not found"
}
set ram_top [[$ram getBBox] yMax]
set x0 [expr {$west + 20 * $dbu}]
set x1 [expr {$east - 20 * $dbu}]
set y0 [expr {$ram_top - 85 * $dbu}]
set y1 $ram_top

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

set region [odb::dbRegion_create $block seal_collect]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region seal_collect]
# Each cell moves straight into the region, keeping its order; detailed placement legalizes it there
dict for {name inst} $members {
  $group addInst $inst
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
  set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
  $inst setLocation $x $y
}
puts [format "seal collector: %d registers and %d cells in x %.1f to %.1f um, y %.1f to %.1f um" \
  [dict size $registers] [dict size $members] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
