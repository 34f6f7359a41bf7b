# Port buffers, repair and detailed placement
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT)
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout, the scan enable among them. A level
# may cap the length of a wire between buffers: the top's scan wires to the southern banks ran
# 460 um on M2 and M3 in the south strip behind one BUFx24 and reached the bank pins at a 1.8 ns
# slew, which no limit flagged since the bank view's pins carry none. The resizer's own estimate
# puts the shortest useful cap at 151 um (RSZ-0065). At the global route the same cap held the
# repair in its first iteration for an hour, so it is set here, on placement parasitics.
buffer_ports -inputs -outputs
if {$::env(MAX_WIRE_LENGTH) ne ""} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
} else {
  repair_design
}

# Repair setup before the tree. The swaps to SLVT that this makes are counted against their
# 35% ceiling in the placement report.
repair_timing -setup -repair_tns 100

# Plan the top's test wires around the banks
if {$::env(LEVEL) eq "wcb_top"} {
  source $::env(FLOW_SCRIPTS)/test_wires.tcl
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
