# Detailed route
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl

# Route the last repair globally in whole
# The repaired bank overflowed by one track in 81 gcells along its pin edge at the platform's
# adjustment of 0.25, with 28% of all resources used, so the route of the repaired placement keeps
# 15% back.
set_global_routing_layer_adjustment M2-$top_layer 0.15
pin_access
global_route -congestion_report_file $::env(CONGESTION)

# Repair antennas where the technology has rules, in place
if {[check_antennas]} {
  repair_antennas
  check_placement -verbose
}

# Setup on the guides against the level's floor. A miss is written to the miss file, which make
# signoff lists as a failure with its figure, and the level is routed all the same, so that its
# sign-off still runs and reports every other figure. With ROUTE_FLOOR_STOP = 1 the stage stops on
# a miss instead and routes nothing.
estimate_parasitics -global_routing
set setup [sta::worst_slack -corner SS -max]
puts [format "detail route: setup WNS %.1f ps at SS before routing, floor %s ps" $setup $::env(ROUTE_SETUP_FLOOR)]
file delete $::env(FLOOR_MISS)
if {$setup < $::env(ROUTE_SETUP_FLOOR)} {
  set miss [format "setup WNS %.1f ps at SS on the guides, below the floor of %s ps" $setup $::env(ROUTE_SETUP_FLOOR)]
  if {$::env(ROUTE_FLOOR_STOP) eq "1"} {
    error "detail route: $miss, so the level is not routed"
  }
  set channel [open $::env(FLOOR_MISS) w]
  puts $channel "$::env(LEVEL) detail route: $miss"
  close $channel
  puts "detail route: MISS, $miss; the level is routed and the miss is written to $::env(FLOOR_MISS)"
}

# Route on the global guides, for a set number of iterations where the level gives one. The
# bank's last ten violations took the router's stubborn-tile iterations from 20 to 50 over an hour,
# and the ECO stage routes such nets again in minutes.
set iterations {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set iterations [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 {*}$iterations

# Report antenna violations of the routed wires
check_antennas

# Write the database before extraction, which drops the router's patches
write_db $::env(OUTPUT)

# Report the stage on extracted parasitics, which the timer reads back from a SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef
read_spef [file rootname $::env(OUTPUT)].spef
source $::env(FLOW_SCRIPTS)/stage_report.tcl
