# The top's host credit control, moved beside the host pins after global placement and kept there
#
# The credit counters and host_ready are decided in the transfer cycle from host_addr through the
# bank hash (wcb_host_if), so their paths start at the host pins with the port budget's input delay.
# Left free, the placer drew them 310 um north, toward the banks' ingress pins, and the 310 um of
# wire from the hash to the counters cost about 230 ps of buffers (run W10: setup -124.5 ps at
# u_host_if.credits[6]). Their paths to the banks start and end at registers (credit_return,
# ing_valid), so the cells that decide them are kept in a region over the south strip, beside the
# pins that feed them: the credit, ready, bank-valid and credit-return registers and the logic of
# their fan-in cone up to registers and ports.
# The region is not blocked for the global placer: the members are drawn to the host pins from
# wherever the spreading put them, and the south strip holds little else
if {$::place_phase eq "block"} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The host pins that the decision reads and drives
set xs {}
set pin_top 0
foreach name [concat host_valid host_ready [lmap bit [lsort [get_ports host_addr*]] {get_full_name $bit}]] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "host control: no pin $name"
  }
  set box [$bterm getBBox]
  lappend xs [$box xMin] [$box xMax]
}
set xs [lsort -integer $xs]

# The region: the pins' span and 10 um either side, from 5 um above the core's south edge to 2 um
# below the lowest bank. The detailed placer keeps every other cell out of a region, and the rows
# below it hold the pins' own port buffers.
set margin [expr {10 * $dbu}]
set core [$block getCoreArea]
set lowest_bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [[$inst getBBox] yMin]
    if {$lowest_bank eq "" || $y < $lowest_bank} {
      set lowest_bank $y
    }
  }
}
if {$lowest_bank eq ""} {
  error "host control: no bank placed"
}
set x0 [expr {[lindex $xs 0] - $margin}]
set x1 [expr {[lindex $xs end] + $margin}]
set y0 [expr {[$core yMin] + 5 * $dbu}]
set y1 [expr {$lowest_bank - 2 * $dbu}]

# The registers, by name, and the logic between them and the host pins
set registers [get_cells {u_host_if.credits* u_host_if.host_ready* u_host_if.credit_return* u_host_if.ing_valid*
  u_host_if.count_write*}]
if {[llength $registers] != 22} {
  error "host control: found [llength $registers] registers, where 12 credit bits, host_ready, 4 credit returns, 4 bank valids and the write count are expected"
}
set d_pins [get_pins -of_objects $registers -filter "direction == input"]
set members {}
foreach cell [concat $registers [get_fanin -to $d_pins -flat -only_cells]] {
  # The cone's ports come back as the top cell, which has no instance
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
  if {[$master isBlock] || ([$master isSequential] && ![string match u_host_if.* $inst_name])} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  dict set members $inst_name $inst
}

set region [odb::dbRegion_create $block host_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region host_control]
# Each cell moves straight into the region, keeping its order along the edge; detailed placement
# legalizes it there
dict for {name inst} $members {
  $group addInst $inst
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
  set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
  $inst setLocation $x $y
}
puts [format "host control: %d cells in x %.1f to %.1f um, y %.1f to %.1f um" [dict size $members] \
  [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
