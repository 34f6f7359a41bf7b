# Clock gate cloning
# A gate whose registers spread along the spine is cloned, one gate for each band of its registers,
# and each gate stands at the middle of its own registers. Four of the top's gates each clocked
# about 600 registers over up to 300 um, and the tree builder then delayed every other register by
# about 370 ps to match their subtrees. A band also holds at most a set number of registers, since
# a deeper subtree behind a gate leaves its registers late.
proc clone_clock_gates {block span most} {
  set unit [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] ne $gate} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $y $x $iterm]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }

    # Split the registers into bands of about the span along the spine, and of at most the count
    set sinks [lsort -integer -index 0 $sinks]
    set low [lindex $sinks 0 0]
    set high [lindex $sinks end 0]
    set bands [expr {max(1, int(ceil(($high - $low) / double($span * $unit))), int(ceil([llength $sinks] / double($most))))}]
    set size [expr {int(ceil([llength $sinks] / double($bands)))}]

    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $sinks [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
      if {[llength $members] == 0} {
        continue
      }

      # Give every band after the first its own gate on the same clock, enable and test enable
      if {$band == 0} {
        set clone $gate
        set net $gated_net
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_band$band"]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_band$band"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
      }

      # Stand the gate at the middle of its registers
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 0]}]
      }
      $clone setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
      $clone setPlacementStatus PLACED
    }
    if {$bands > 1} {
      puts [format "clock_gates: %s cloned into %d gates for %d registers" [$gate getName] $bands [llength $sinks]]
    }
  }
}
