# Constraints of the flow stages
read_sdc $::env(SDC)

# Give the reset pins the clock of the running-flag synchronizer that samples each one. The
# constraints bound them by set_max_delay alone, which sign-off accepts for an asynchronous input,
# but check_setup counts the first stages of those synchronizers as unconstrained endpoints.
if {$::env(LEVEL) eq "wcb_top"} {
  set_input_delay 0 -clock clk_fab [get_ports rst_core_n]
  set_input_delay 0 -clock clk_core [get_ports rst_fab_n]
}

# Stop on an endpoint that the mode leaves unconstrained
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "unconstrained endpoints in $::env(SDC)"
}

# Free the test and BIST selects that the sign-off modes hold by case analysis. Placement and
# repair then see the functional, BIST and shift paths in one run, and the scan enable's fanout.
unset_case_analysis [get_ports {test_mode scan_en}]
set bist_selects [get_pins -quiet *bist_sel_q*/QN]
if {[llength $bist_selects]} {
  unset_case_analysis $bist_selects
}

# Leave test_mode untimed, since every sign-off mode holds it by case analysis
set_false_path -from [get_ports test_mode]

# Time scan_en as the shift mode does. Its setup gets six core periods, which stay inside the room
# that the 10 ns shift period leaves after its port budget at either level, and its hold stays on
# the launching edge. The stages then build and hold-repair its tree to the scan flops.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]

# Give scan_en the same six periods at the fabric chain's SE pins. There the one-period bound between
# the clocks overrode the multicycle: REL4's top tree stage read -431.8 ps on those pins, and its
# setup repair strung over 60 buffers onto the scan_en net toward the banks.
if {$::env(LEVEL) eq "wcb_top"} {
  set core_period [get_property [get_clocks clk_core] period]
  set_max_delay [expr {6 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_fab]
}

# Wire parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
