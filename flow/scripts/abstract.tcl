# Bank abstract and timing view
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT)

# Read the SDC without the clock port's driver, which write_timing_model would count into every arc
set ::timing_view 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
estimate_parasitics -placement

# Write this corner's view, and the LEF once
write_timing_model -library_name wcb_bank_$::env(CORNER) -cell_name wcb_bank $::env(LIB)
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  # Stretch every obstruction over the whole outline. The tool bloats the occupied area only, which
  # left a 0.25 um strip along the north and south edges open, where the top's router laid a scan
  # wire over the bank's own wire of bist_fail[5] and shorted them in the GDS.
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($unit)}] \
    [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
  set file [open $::env(LEF)]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "abstract: no obstruction in $::env(LEF)"
  }
  set obstruction [regsub -all {RECT [-\d. ]+;} [string range $text $start end] $outline]
  set file [open $::env(LEF) w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstruction"
  close $file
}
