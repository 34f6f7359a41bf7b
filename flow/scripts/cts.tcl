# Clock tree and timing repair
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set block [ord::get_db_block]

# Take each SRAM clock pin off the clock net, and note the flop on that net nearest to it. The tree
# builder would put the macros on a tree of their own, clocked well ahead of the flops that capture
# their read data.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach iterm [[$clock_pin getNet] getITerms] {
    set flop [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  lappend sram_clocks $clock_pin $nearest
  $clock_pin disconnect
  puts "cts: [$inst getName] clocked beside [$nearest getName]"
}

# Take the top's bank clock pins off the tree, and clone its widely spread clock gates
if {$::env(LEVEL) eq "wcb_top"} {
  source $::env(FLOW_SCRIPTS)/bank_clocks.tcl
  set bank_clocks [detach_bank_clocks $block]
  source $::env(FLOW_SCRIPTS)/clock_gates.tcl
  clone_clock_gates $block $::env(GATE_SPAN) $::env(GATE_REGISTERS)
}

# Buffer each clock port of the top beside its pin. The port is driven by a BUFx2, and the roots of
# the tree stand up to 270 um inside, which left 200 to 320 ps on the port net alone.
if {$::env(LEVEL) eq "wcb_top"} {
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  foreach port {clk_core clk_fab} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $unit, [$core xMin] / double($unit) + 2), [$core xMax] / double($unit) - 4)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $unit, [$core yMin] / double($unit) + 2), [$core yMax] / double($unit) - 2)}]
    insert_buffer -net $port -buffer_cell BUFx24_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${port}_root -net_name ${port}_root
    set root_buffer($port) [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    puts "cts: $port buffered at ($x, $y) by [$root_buffer($port) getName]"
  }
}

# Build the register tree with the clock wires estimated on the level's layer (M5 in the bank, M6
# at the top), whose resistance is well under the platform's clock wire estimate. The tree gets no
# non-default rule, because repair after it can stop on one (ODB-0445).
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -apply_ndr none

# Hang each SRAM on the leaf net of its flop, and the top's banks on taps beside their pins
foreach {clock_pin flop} $sram_clocks {
  $clock_pin connect [[$flop findITerm CLK] getNet]
}
if {$::env(LEVEL) eq "wcb_top"} {
  set bank_taps [place_bank_taps $block $bank_clocks]
}
report_cts

# Read the constraints again on the built tree, so that the port budgets count from the mean
# register latency
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement

# Feed the top's host control leaves from a tap of their own and delay its early leaves, then move
# its bank taps to the tree's point of the banks' latency
if {$::env(LEVEL) eq "wcb_top"} {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
  tap_host_control_leaves $block
  delay_early_leaves $block 20
  tune_bank_taps $block $bank_taps
  detailed_placement
  estimate_parasitics -placement
}

# Give the registers whose data input shares a net with the top's host control a buffer of their
# own. Hold repair buffers a net at its driver, and at the release run's tree stage it put 128 ps
# of delay cell on host_addr[25] for a late host data register, ahead of the bank hash (setup
# -78.7 ps).
set host_control [$block findGroup host_control]
if {$host_control ne "NULL"} {
  set split 0
  set nets {}
  foreach inst [$host_control getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unit [$block getDbUnitsPerMicron]
  dict for {name net} $nets {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst getGroup] eq "NULL" && [[$inst getMaster] isSequential]} {
        lappend loads [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $loads]} {
      set location [list [expr {$sum_x / [llength $loads] / $unit}] [expr {$sum_y / [llength $loads] / $unit}]]
      insert_buffer -net [string map {\\ {}} $name] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L \
        -location $location -buffer_name host_split_$split -net_name host_split_net_$split
      incr split
    }
  }
  puts "cts: $split host control nets give their other registers a buffer of their own"
  estimate_parasitics -placement
}

# Repair setup, then hold at both corners. Most input ports and SRAM inputs miss hold at FF
# before repair (5% OCV on a 200 ps tree, and 55 ps of derated SRAM hold). That takes about 8,000
# buffers, near the resizer's default ceiling of 20% of the cells, so the ceiling is raised. The
# hold margin covers the few ps that flat timing finds inside a bank beyond its own run.
repair_timing -setup -setup_margin 10 -repair_tns 100

# Free the delay cells for hold repair. At the top the tree leaves about 5,000 shift and input
# paths short by up to 175 ps, and buffers alone reached the ceiling (RSZ-0060). In the bank, BUFx2
# alone took 11,000 hold buffers, five an input port and SRAM input, and 665 of them stood in one
# 14 x 20 um patch of the pin edge where most of the detailed route's violations stayed.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 50

# Take the other loads off delay cells that a scan input needs. Hold repair puts its delay cell at
# the driver, so a scan hop that shares a register's output with logic delays the logic too: at
# REL5's tree stage an HB4 cell of 141 ps for u_verify_table's scan input sat on the path from
# u_drain_queue.head_entry[8] to twelve request FIFO clock gates (setup -79.9 ps). Each load of
# such a cell's output other than a scan input moves to the cell's input, and the hold mend below
# puts delay cells at the endpoints that then miss hold, as a load pin's own branch. On REL5's tree
# database that took the worst setup from -79.9 ps to -44.7 ps with 42 small delay cells.
estimate_parasitics -placement
if {$::env(LEVEL) eq "wcb_top"} {
  set moved {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![string match HB* [get_property $cell ref_name]]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      set scan_loads 0
      set other_loads {}
      foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          incr scan_loads
        } else {
          lappend other_loads $iterm
        }
      }
      if {$scan_loads == 0} {
        continue
      }
      foreach iterm $other_loads {
        $iterm disconnect
        $iterm connect $input_net
        lappend moved $iterm
      }
    }
  }
  puts "hold bypass: [llength $moved] loads moved off scan delay cells"
  estimate_parasitics -placement
}

# Mend the endpoints that the repair left
source $::env(FLOW_SCRIPTS)/eco_common.tcl
mend_hold 5

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Shrink the delay cells that cost setup, on the legalized cells' wires. Ahead of legalization the
# delay cells on media_rd_data[346] showed no setup miss, and after it they missed by 57.5 ps
# (T33). A smaller cell stays inside the footprint of the one it replaces.
estimate_parasitics -placement
trim_hold 5
check_placement -verbose
report_design_area

# Report the stage
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/stage_report.tcl

write_db $::env(OUTPUT)
