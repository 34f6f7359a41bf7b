# Global placement
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT)
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Cells that a level keeps in placement regions. Each region script runs twice: first to block its
# region for the global placer, then, after the spreading, to move its members in. The global placer
# diverged with the top's small region in place (GPL-0305), and without the block the detailed placer
# pushed the other cells that the spreading had left in the seal collector's region out to its edges,
# which packed a band north of it to 87% at placement and 93% after the tree (REL5, T54; run T58).
set ::place_phase block
set ::region_blockages {}
foreach region_script $::env(PLACE_REGIONS) {
  source $region_script
}

# Spread cells for timing and routing
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

foreach blockage $::region_blockages {
  odb::dbBlockage_destroy $blockage
}
set ::place_phase place
foreach region_script $::env(PLACE_REGIONS) {
  source $region_script
}

write_db $::env(OUTPUT)
