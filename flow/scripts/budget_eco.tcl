# Budget ECO of the top
#
# The bank's slow view is replaced here by its budget view, in which every functional bank pin
# takes its whole share of the period, so that setup repair works on the top's side of each pin
# until it keeps to the budget the bank was signed off with.
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl

# Report the worst budget slack of each bank pin interface
set interfaces {
  input rst {rst_n}
  input ing {ing_valid ing_tag* ing_set* ing_be* ing_data*}
  input drq {drq_valid drq_release drq_set* drq_way*}
  input drn {drn_grant}
  input seal {seal_credit seal_popped}
  input flush {flush_req flush_interval*}
  input bist {bist_start bist_backgrounds*}
  output ing {ing_credit ing_ready}
  output drq {drq_credit}
  output drn {drn_valid drn_data* drn_be* drn_tag* drn_crc* drn_count*}
  output seal {seal_valid seal_set* seal_way* seal_hash*}
  output flush {flush_busy flush_empty}
  output bist {bist_done bist_fail*}
}
proc budget_report {label} {
  global interfaces
  set misses 0
  foreach {direction name patterns} $interfaces {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_bank*/$pattern]
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -to $pins -path_delay max -corner SS -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $pins -path_delay max -corner SS -group_path_count 1]
    }
    if {![llength $paths]} {
      error "budget eco: no path through the bank pins of ${direction}_$name"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0} {
      incr misses
    }
    puts [format "budget eco: %s: %-6s %-5s worst budget slack %7.1f ps" $label $direction $name $slack]
  }
  puts [format "budget eco: %s: %d interfaces over budget; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violations" \
    $label $misses [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min] [sta::max_slew_violation_count]]
}
budget_report "before"

# Find the register behind a bank pin, through buffers and inverters
proc pin_source {iterm} {
  set inversions 0
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "budget eco: no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $driver $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

# Give the banks' reset pins a branch of their own from the reset register. Synthesis merged the
# banks' reset registers with the top's, and the placer rooted that register's reset tree in the
# south strip, so the bank pins hung at its far ends: the path to bank 0 ran 190 um south from the
# register and 360 um north again (635.5 ps before the pin on REL3's layout, against 444.5 ps).
set reset_pins {}
set source ""
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "wcb_bank"} {
    continue
  }
  set iterm [$bank findITerm rst_n]
  lassign [pin_source $iterm] driver inversions
  if {$source eq ""} {
    set source [list $driver $inversions]
  } elseif {$source ne [list $driver $inversions]} {
    error "budget eco: the banks' reset pins have different sources"
  }
  lappend reset_pins $iterm
}
lassign $source driver inversions
set register [$driver getInst]
lassign [$driver getAvgXY] ok x y
set cell [expr {$inversions % 2 ? "INVx4_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] bank_reset_root]
$root setLocation $x $y
$root setPlacementStatus PLACED
set reset_net [odb::dbNet_create $block bank_reset]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect [$driver getNet]
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $reset_net
  }
}
set old_nets {}
foreach iterm $reset_pins {
  if {[lsearch -exact $old_nets [$iterm getNet]] < 0} {
    lappend old_nets [$iterm getNet]
  }
  $iterm disconnect
  $iterm connect $reset_net
}

# Remove the old tree's buffers that drive nothing now. A net left with its driver alone gets no
# route guide, and the detailed router stops on it (DRT-0222).
foreach net $old_nets {
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    puts "budget eco: [$inst getName] drove only bank reset pins, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}
puts "budget eco: [llength $reset_pins] bank reset pins moved to $cell bank_reset_root beside [$register getName]"

# Buffer each row of banks halfway from the root
set rows [dict create]
foreach iterm $reset_pins {
  lassign [$iterm getAvgXY] ok px py
  dict lappend rows $py [list $px [[$iterm getInst] getName]/rst_n]
}
set branch 0
dict for {py loads} $rows {
  set sum 0
  set pins {}
  foreach load $loads {
    lassign $load px name
    set sum [expr {$sum + $px}]
    lappend pins [get_pins $name]
  }
  set bx [expr {($x + $sum / [llength $loads]) / 2.0 / $unit}]
  set by [expr {($y + $py) / 2.0 / $unit}]
  insert_buffer -net bank_reset -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L -location [list $bx $by] \
    -buffer_name bank_reset_branch_$branch -net_name bank_reset_branch_net_$branch
  puts [format "budget eco: reset branch %d at (%.1f, %.1f) um for %d pins" $branch $bx $by [llength $pins]]
  incr branch
}

# Repair slew on the new wires, then setup against the budgets. Setup repair here cannot rebuffer
# (RSZ-0075 on every net of the routed level), so it sizes and swaps. The global route sets up the
# router's state, without which the resizer's first swap stopped the tool (SIGSEGV in addDirtyNet).
global_route
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_timing -setup -setup_margin $::env(BUDGET_MARGIN) -repair_tns 100 -skip_buffer_removal
budget_report "repaired"

# Split the wide nets on the paths that stay over budget. Setup repair cannot rebuffer here, and on
# REL3's layout the drain response's valid bit stayed 49.5 ps over, behind a BUFx5 that drives the
# select of 96 media write data multiplexers.
proc split_wide_nets {limit} {
  global interfaces block unit
  set pins {}
  foreach {direction name patterns} $interfaces {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_bank*/$pattern]
    }
  }
  set wide {}
  set paths [find_timing_paths -through $pins -path_delay max -corner SS -group_path_count 500 -slack_max 0]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] > $limit && [lsearch -exact $wide [get_full_name $net]] < 0} {
        lappend wide [get_full_name $net]
      }
    }
  }
  puts "budget eco: [llength $paths] paths over budget, [llength $wide] nets on them with more than $limit loads"
  set count 0
  foreach name $wide {
    set located {}
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set load_name [get_full_name $load]
      set slash [string last / $load_name]
      set inst [$block findInst [string range $load_name 0 [expr {$slash - 1}]]]
      lassign [[$inst findITerm [string range $load_name [expr {$slash + 1}] end]] getAvgXY] ok x y
      lappend located [list $x $y $load]
    }
    set located [lsort -integer -index 0 $located]
    set groups [expr {([llength $located] + $limit - 1) / $limit}]
    set size [expr {([llength $located] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $located]} {incr first $size} {
      set group [lsort -integer -index 1 [lrange $located $first [expr {$first + $size - 1}]]]
      set sum_x 0
      set sum_y 0
      set loads {}
      foreach item $group {
        lassign $item x y load
        incr sum_x $x
        incr sum_y $y
        lappend loads $load
      }
      set x [expr {double($sum_x) / [llength $group] / $unit}]
      set y [expr {double($sum_y) / [llength $group] / $unit}]
      insert_buffer -net $name -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name budget_split_$count -net_name budget_split_net_$count
      incr count
    }
    puts "budget eco: [llength $located] loads of $name split over $groups buffers"
  }
  return $count
}
if {[split_wide_nets 16]} {
  repair_timing -setup -setup_margin $::env(BUDGET_MARGIN) -repair_tns 100 -skip_buffer_removal
}
budget_report "after"

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName] && ![string match bank_reset* $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "budget eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added after the reset branch"
write_db $::env(OUTPUT)
