# Bank constraints
source /opt/signoff/sdc.tcl

# Core clock
set core_period [dict get {func 888.9 bist 888.9 shift 10000} $sdc_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Mode
# Functional and BIST modes run with scan and test off. QN of every bist_sel_q flop carries its
# inverse, so 1 there holds the BIST select at 0 and 0 holds it at 1. The timing view leaves scan_en
# free, so that it carries the bank's scan enable arcs to the top's shift mode, and the top holds
# scan_en at 0 in its own func and bist modes.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  if {![info exists ::timing_view]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis 1 [get_pins *bist_sel_q*/QN]
}
# BIST mode times the SRAM paths through the BIST ports of the wrappers and the comparators.
if {$sdc_mode eq "bist"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_pins *bist_sel_q*/QN]
}
# Shift mode holds every clock gate open and the SRAMs disabled through test_mode. scan_en stays
# free, so that its tree to every scan flop is timed against its port budget.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view alone, so their delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
# Timing views are written without a driver on the clock port, which would count into every arc.
if {[info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every bank port is registered next to its pin, and the flop at the top, the spine wire and the
# bank flop share one period. Each side of the pin gets half of it.
set core_edge [at_mean_arrival clk_core]
set half_period [expr {$core_period / 2}]

proc bank_budget {direction ports} {
  global core_edge half_period
  set_${direction}_delay {*}$core_edge -max $half_period $ports
  set_${direction}_delay {*}$core_edge -min 0 $ports
}

# Reset
bank_budget input [get_ports rst_n]

# Merge requests
bank_budget input [get_ports {ing_valid ing_tag[*] ing_set[*] ing_be[*] ing_data[*]}]
bank_budget output [get_ports {ing_credit ing_ready}]

# Drain, replay and release requests
bank_budget input [get_ports {drq_valid drq_release drq_set[*] drq_way[*]}]
bank_budget output [get_ports drq_credit]

# Drain response
bank_budget output [get_ports {drn_valid drn_data[*] drn_be[*] drn_tag[*] drn_crc[*] drn_count[*]}]
bank_budget input [get_ports drn_grant]

# Seal events
bank_budget output [get_ports {seal_valid seal_set[*] seal_way[*] seal_hash[*]}]
bank_budget input [get_ports {seal_credit seal_popped}]

# Flush and sweep
bank_budget input [get_ports {flush_req flush_interval[*]}]
bank_budget output [get_ports {flush_busy flush_empty}]

# Memory BIST
bank_budget input [get_ports {bist_start bist_backgrounds[*]}]
bank_budget output [get_ports {bist_done bist_fail[*]}]

# Test
bank_budget input [get_ports {test_mode scan_en}]

# Scan chains
# A top scan_in port drives the bank's scan_in pin with no flop between, and scan_out likewise, so
# the top side carries a port budget and the spine wire. It gets 65% of the period in func and bist
# mode, which leaves 35% to the chain ends in the bank.
set scan_outside [expr {$core_period * [dict get {func 0.65 bist 0.65 shift 0.5} $sdc_mode]}]
set_input_delay {*}$core_edge -max $scan_outside [get_ports scan_in[*]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max $scan_outside [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]
