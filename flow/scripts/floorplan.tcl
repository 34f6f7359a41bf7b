# Floorplan outline
source $::env(FLOW_SCRIPTS)/libraries.tcl

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

if {$::env(LEVEL) eq "wcb_bank"} {
  # Add up cell and macro area. Flops are counted at their scan twin's size, because the flow
  # swaps DFFHQN for SDFH only after global placement.
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "floorplan: %d instances, %d flops, cells %.0f um2, macros %.0f um2" \
    [llength [$block getInsts]] $flops $cell_area $macro_area]

  # Estimate taps: each row is cut into two or three pieces with two end caps each, and holds
  # a tap every 50 um, staggered by 25 um between rows
  set height $::env(CORE_HEIGHT)
  set core_height [expr {$height - 2 * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set width [expr {($cell_area + $macro_area) / ($::env(UTILIZATION) * $core_height)}]
  set tap_area [expr {$rows * (5 + $width / 50.0) * $site_width * $row_height}]
  set width [expr {($cell_area + $macro_area + $tap_area) / ($::env(UTILIZATION) * $core_height)}]

  # Round the width up to 432 nm, a multiple of the site and of the M5 pitch, and add the two
  # edge sites outside the core
  set width [expr {ceil($width / 0.432 - 1e-9) * 0.432 + 2 * $site_width}]

  # Hold a given outline instead, such as the one frozen with the RTL
  if {[info exists ::env(BANK_WIDTH)] && $::env(BANK_WIDTH) ne ""} {
    set steps [expr {($::env(BANK_WIDTH) - 2 * $site_width) / 0.432}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "floorplan: bank width $::env(BANK_WIDTH) is not a multiple of 0.432 um plus two sites"
    }
    set width [expr {round($steps) * 0.432 + 2 * $site_width}]
  }
  set core_area [expr {($width - 2 * $site_width) * $core_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
  puts [format "floorplan: bank %.3f x %.3f um, %.1f%% utilization with %.0f um2 of taps" \
    $width $height $utilization $tap_area]
} else {
  # Frame the banks: two columns either side of the spine, strips to the south and north
  set bank [$db findMaster wcb_bank]
  set bank_width [expr {double([$bank getWidth]) / $dbu}]
  set bank_height [expr {double([$bank getHeight]) / $dbu}]
  set width [expr {2 * $bank_width + $::env(SPINE_WIDTH)}]
  set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
  set height [expr {$::env(SOUTH_STRIP) + 2 * $bank_height + $::env(COLUMN_CHANNEL) + $::env(NORTH_STRIP)}]
  set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
  puts [format "floorplan: top %.3f x %.3f um around banks of %.3f x %.3f um" \
    $width $height $bank_width $bank_height]
}

# Inset the core by one row at the south and north edges and by one site at the west and east
# edges. The rails then end inside the die, with their vias, and never become supply pins.
set core_right [expr {$width - $site_width}]
set core_top [expr {$height - $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$site_width $row_height $core_right $core_top"
source $::env(FLOW_SCRIPTS)/tracks.tcl

write_db $::env(OUTPUT)
