# Global placement
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT)
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Spread cells for timing and routing
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Cells that a level keeps in placement regions, moved into them after the spreading. The global
# placer diverged with the top's small region in place (GPL-0305).
foreach region_script $::env(PLACE_REGIONS) {
  source $region_script
}

write_db $::env(OUTPUT)
