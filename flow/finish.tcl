# Fill and hand-off views
source scripts/open_design.tcl

read_db $::env(BUILD_DIR)/5_3_eco.odb
set results $::env(BUILD_DIR)

# Fill the empty sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fail on antenna faults in the final wires, as sign-off checks them
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt]
if { $antenna_nets > 0 } {
  utl::error FLW 50 "$antenna_nets nets break an antenna rule, see $::env(REPORTS_DIR)/final_antennas.rpt"
}

# Give the hard blocks back the obstructions that their routing views left
# out, and take up the routing blockages that stood in for them, so that the
# database holds the blocks' own LEFs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach file_name $::env(ROUTING_OBSTRUCTION_FILES) {
  set master [[ord::get_db] findMaster [file rootname [file tail $file_name]]]
  set channel [open $file_name r]
  set rects [split [string trim [read $channel]] "\n"]
  close $channel
  foreach rect $rects {
    lassign $rect layer_name x1 y1 x2 y2
    odb::dbBox_create $master [[ord::get_db_tech] findLayer $layer_name] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  }
  puts "finish: [llength $rects] obstructions given back to [$master getName]"
}
if { $::env(ROUTING_OBSTRUCTION_FILES) ne "" } {
  set removed 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] eq $::env(ROUTING_VIEW_LAYER) } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "finish: $removed routing blockages taken up"
}

# Write the database, layout exchange and netlists
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_power.v

# Write the abstract where the level above reads the views
# The partition routes on met1 to met4, so those layers are blocked whole and
# met5 stays free for the top's straps and buses.
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$::env(DESIGN).lef

# Give the abstract's input pins a gate area, which it leaves out
# Without one, antenna repair at the level above leaves the nets that end on
# these pins unprotected, while the gates behind them see the full wire. The
# area of 0.06 um2 lies below the kit's buffers' 0.16 to 0.74 um2, so repair
# errs toward a diode.
set channel [open $results/views/$::env(DESIGN).lef r]
set abstract [read $channel]
close $channel
set abstract [regsub -all -line {^( *)DIRECTION INPUT ;$} $abstract "&\n\\1ANTENNAGATEAREA 0.06 ;"]
set channel [open $results/views/$::env(DESIGN).lef w]
puts -nonewline $channel $abstract
close $channel
puts "finish: [regexp -all {ANTENNAGATEAREA} $abstract] input pins of the abstract given a gate area"
