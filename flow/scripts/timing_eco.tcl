# Timing ECO of a routed level: slew, capacitance and hold repaired on its extracted parasitics,
# and setup where the level asks for it, with new buffers only, then the level routed again
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the routed wires. One set of extraction rules serves both corners.
proc read_extraction {name} {
  global rules
  extract_parasitics -ext_model_file $rules
  write_spef $name
  read_spef -corner SS $name
  read_spef -corner FF $name
}
proc summary {label} {
  puts [format "timing eco: %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS, %d slew violations" \
    $label [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] \
    [sta::worst_slack -corner SS -min] [sta::max_slew_violation_count]]
}
read_extraction [file rootname $::env(OUTPUT)]_before.spef
summary "before"

# The pins of each net and the master of each instance, to find what the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair with the routed cells locked, so that only new buffers are placed and the resizer leaves
# the routed cells' sizes
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Free the top's test wire repeaters, which placement keeps from the repair's buffer removal. This
# repair adds buffers only, and a repeater left dont_touch stopped it on the net that drives it
# (RSZ-3006).
set repeaters [get_cells -quiet test_wire*]
if {[llength $repeaters]} {
  unset_dont_touch $repeaters
}

# The whole route that follows moves wires: after a first round at the bare limit, another select
# net came out at 332 ps against 320, so slew is repaired with a 20% margin.
repair_design -slew_margin 20
# The whole route took a 0 ps setup margin to -1.9 ps on the bank (run E2), so setup is repaired
# with 10 ps where a level asks for it.
if {$::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
mend_hold $::env(ECO_HOLD_MARGIN)
trim_hold $::env(ECO_HOLD_MARGIN)

# Free the locked cells that the repair resized, so that legalization can move them. On the top,
# 47 resized cells grew in place over their neighbours and stopped legalization (DPL-0033).
foreach inst $locked {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what the repair changed
set pins_after [net_pins $block]
set changed 0
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    incr changed
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "timing eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $resized resized, $changed nets changed"

# Route the level again in whole. Taking up only the changed nets and following the repair with
# the incremental global router left the detailed router 693,418 violations in its first
# iteration and then a crash in its connectivity check (checkConnectivity break on an input port
# net), with and without a whole global route ahead of the repair.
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
puts "timing eco: [count_violations $::env(DRC_REPORT)] route violations left"
write_db $::env(OUTPUT)

# Time the result
read_extraction [file rootname $::env(OUTPUT)].spef
summary "after"
