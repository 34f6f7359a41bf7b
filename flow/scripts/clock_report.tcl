# Clock arrival report
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNER)
set report [open $::env(REPORT) w]

# Latency of a clock pin, midway between its early and late arrival, in ps
proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Collect the core registers and their latencies
set mean [mean_clock_arrival clk_core]
set latencies {}
set registers [get_cells -filter "ref_name != wcb_bank" [all_registers -clock clk_core -edge_triggered]]
foreach pin [get_pins -of_objects $registers -filter "direction == input && is_clock"] {
  dict set latencies [get_name [get_cells -of_objects $pin]] [latency $pin]
}
set values [dict values $latencies]
puts $report [format "%s: %d core registers, mean %.1f ps, earliest %.1f ps, latest %.1f ps" $corner \
  [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Sort the registers into bands of 50 ps around the mean
set bands {}
foreach value $values {
  dict incr bands [expr {int(floor(($value - $mean) / 50.0))}]
}
foreach band [lsort -integer [dict keys $bands]] {
  puts $report [format "  %+5d to %+5d ps: %5d" [expr {$band * 50}] [expr {$band * 50 + 50}] [dict get $bands $band]]
}

# Report each module's registers
set modules {}
dict for {name value} $latencies {
  dict lappend modules [lindex [split $name .] 0] $value
}
dict for {module module_values} $modules {
  if {[llength $module_values] < 20} {
    continue
  }
  set sum 0.0
  foreach value $module_values {
    set sum [expr {$sum + $value}]
  }
  puts $report [format "  %-22s %5d registers, mean %+6.1f ps, from %+6.1f to %+6.1f ps" $module [llength $module_values] \
    [expr {$sum / [llength $module_values] - $mean}] [expr {[tcl::mathfunc::min {*}$module_values] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$module_values] - $mean}]]
}

# Find the registers on port paths, the clock, reset and test ports aside
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en}} {
    continue
  }
  foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
    dict set port_registers [get_name $cell] [get_name $port]
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
    dict set port_registers [get_name $cell] [get_name $port]
  }
}

# Report the port registers against the mean
set worst 0.0
set worst_name ""
set outside 0
set count 0
foreach name [dict keys $port_registers] {
  if {![dict exists $latencies $name]} {
    continue
  }
  incr count
  set offset [expr {[dict get $latencies $name] - $mean}]
  if {abs($offset) > 44.4} {
    incr outside
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name "$name ([dict get $port_registers $name])"
  }
}
puts $report [format "%s: %d core port registers, %d more than 44.4 ps from the mean, farthest %+.1f ps at %s" \
  $corner $count $outside $worst $worst_name]

# Report each bank's registers against the mean, from its pin and the insertion of its own view
set file [open $::env(BANK_LIB)]
set text [read $file]
close $file
set insertion [regexp -all -inline {(?:min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text]
if {[llength $insertion] != 4} {
  error "clock_report: no clock tree arcs in $::env(BANK_LIB)"
}
set insertion [expr {([lindex $insertion 1] + [lindex $insertion 3]) / 2.0}]
foreach bank [get_cells -filter "ref_name == wcb_bank"] {
  set pin [get_pins [get_name $bank]/clk_core]
  puts $report [format "%s: %s pin at %.1f ps, insertion %.1f ps, registers %+.1f ps from the mean" $corner \
    [get_name $bank] [latency $pin] $insertion [expr {[latency $pin] + $insertion - $mean}]]
}

# Report the worst gating checks, whose gates stand ahead of the register mean
set gate_enables [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
if {[llength $gate_enables] == 0} {
  error "clock_report: no clock gate enable found"
}
set gating {}
foreach pin $gate_enables {
  lappend gating [list [get_property $pin slack_max] [get_full_name $pin]]
}
set gating [lsort -real -index 0 $gating]
puts $report [format "%s: %d clock gates, worst gating slack %.1f ps at %s" $corner [llength $gating] \
  {*}[lindex $gating 0]]
foreach entry [lrange $gating 1 4] {
  puts $report [format "  %.1f ps at %s" {*}$entry]
}

# Count the hold buffers
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts $report "$corner: $hold hold buffers"
close $report
puts [exec cat $::env(REPORT)]
