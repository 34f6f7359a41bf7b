# Top constraints
source /opt/signoff/sdc.tcl

# Core clock
set core_period [dict get {func 888.9 bist 888.9 shift 10000} $sdc_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
set fab_period [dict get {func 2500 bist 2500 shift 10000} $sdc_mode]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 27 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Mode
# Functional and BIST modes run with scan and test off. QN of the bist_sel_q flop carries its
# inverse, so 1 there holds the BIST select at 0 and 0 holds it at 1.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_pins *bist_sel_q*/QN]
}
# BIST mode times the drain queue SRAM through the BIST port of its wrapper and the comparator.
if {$sdc_mode eq "bist"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_pins *bist_sel_q*/QN]
}
# Shift mode holds every clock gate open and the SRAMs disabled through test_mode. scan_en stays
# free, so that its tree to every scan flop and bank pin is timed against its port budget.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The drain queue SRAM has a typical view alone, so its delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Drivers and loads
# Timing views are written without a driver on the clock ports, which would count into every arc.
if {[info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Crossings between the clocks
# clk_core and clk_fab are asynchronous. Each crossing is a handshake whose flags pass two
# synchronizer flops, so a path between the clocks is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Resets
# rst_core_n and rst_fab_n are asserted asynchronously and reach only reset synchronizers, so
# they are bounded by one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# Port budgets
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]

proc port_budget {direction edge delay ports args} {
  set_${direction}_delay {*}$edge -max $delay {*}$args $ports
  set_${direction}_delay {*}$edge -min 0 {*}$args $ports
}

# Host writes and acknowledgments
set host_delay [dict get {func 355 bist 355 shift 4000} $sdc_mode]
port_budget input $core_edge $host_delay [get_ports {host_valid host_addr[*] host_be[*] host_data[*]}]
port_budget output $core_edge $host_delay [get_ports host_ready]
port_budget output $core_edge $host_delay [get_ports {ack_valid ack_addr[*] ack_writes[*] ack_error}]

# Media write and readback
set media_delay [dict get {func 445 bist 445 shift 4000} $sdc_mode]
port_budget output $core_edge $media_delay [get_ports {media_wr_valid media_wr_seal media_wr_addr[*] media_wr_be[*] media_wr_data[*]}]
port_budget input $core_edge $media_delay [get_ports media_wr_ready]
port_budget input $core_edge $media_delay [get_ports {media_rd_valid media_rd_seq[*] media_rd_addr[*] media_rd_data[*]}]
port_budget output $core_edge $media_delay [get_ports media_rd_ready]

# AHB-Lite
set ahb_delay [dict get {func 1100 bist 1100 shift 4000} $sdc_mode]
port_budget input $fab_edge $ahb_delay [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
port_budget output $fab_edge $ahb_delay [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Test
# The top's fabric chain runs from scan_in[73] to scan_out[73], which the scan stage assigns to
# clk_fab. Every other chain port is timed against clk_core alone, so that no scan port carries a
# budget of the other clock into a crossing.
set test_delay [dict get {func 355 bist 355 shift 4000} $sdc_mode]
port_budget input $core_edge $test_delay [get_ports {test_mode scan_en}]

# scan_en also drives the SE pins of the fabric chain. In shift mode it takes the same budget on
# clk_fab too, because its clk_core budget reaches those flops only through the bound between the
# clocks, which has no hold check. The flow's stages read the func constraints, where a clk_fab
# launch of scan_en would meet the one-period bound between the clocks at every clk_core scan flop
# and bank pin (7,654 endpoints, down to -1,846 ps at REL4's top placement at e1d5e02), so they
# repair neither setup nor hold of scan_en at the fabric chain.
if {$sdc_mode eq "shift"} {
  port_budget input $fab_edge $test_delay [get_ports scan_en] -add_delay
}

set core_chain_in {}
set core_chain_out {}
for {set bit 0} {$bit < 80} {incr bit} {
  if {$bit != 73} {
    lappend core_chain_in "scan_in\[$bit\]"
    lappend core_chain_out "scan_out\[$bit\]"
  }
}
port_budget input $core_edge $test_delay [get_ports $core_chain_in]
port_budget output $core_edge $test_delay [get_ports $core_chain_out]
port_budget input $fab_edge $test_delay [get_ports {scan_in[73]}]
port_budget output $fab_edge $test_delay [get_ports {scan_out[73]}]

# Scan data outside the shift mode
# The functional and BIST modes hold scan_en at 0 (case analysis above), so every chain flop takes
# its functional input and no scan_out port carries anything that the chip samples. Their setup is
# timed in the shift mode alone, and hold stays checked in every mode. The east-edge scan ports reach
# the western banks' scan pins over up to 600 um, which no budget of the core period covers.
if {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
