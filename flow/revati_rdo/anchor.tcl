# Anchored registers of the top
source flow/revati_rdo/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [instances_of_master $partition_master]
set srams [instances_of_master $sram_master]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

# Find the gap under the die's centre line
set middle {}
foreach region [top_regions $partitions $srams] {
  lassign $region name left bottom right top
  if { [regexp {^(end_block|gap)} $name] && $left <= $centre && $centre < $right } {
    set middle $region
  }
}
if { $middle eq "" } {
  utl::error FLW 60 "No SRAM gap lies under the die's centre line"
}
lassign $middle middle_name left bottom right top

# Collect the flip-flops that the plan puts there
set anchored {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  foreach pattern $::env(MIDDLE_GAP_REGISTERS) {
    if { [string match $pattern [$inst getName]] } {
      lappend anchored $inst
      break
    }
  }
}
if { [llength $anchored] == 0 } {
  utl::error FLW 61 "No flip-flop matches MIDDLE_GAP_REGISTERS"
}

# Move them into the gap, keeping their order from the first placement
# The gap's rows keep a margin of 8 um from the SRAMs' pins.
set xs [lmap inst $anchored { [$inst getBBox] xMin }]
set ys [lmap inst $anchored { [$inst getBBox] yMin }]
set x_low [tcl::mathfunc::min {*}$xs]
set x_span [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x_low) }]
set y_low [tcl::mathfunc::min {*}$ys]
set y_span [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y_low) }]
set margin [expr { 8.0 * $dbu }]
set box_left [expr { $left * $dbu + $margin }]
set box_width [expr { $right * $dbu - $margin - $box_left }]
set box_bottom [expr { $bottom * $dbu + $margin }]
set box_height [expr { $top * $dbu - $margin - $box_bottom }]
foreach inst $anchored {
  set box [$inst getBBox]
  set x [expr { $box_left + double([$box xMin] - $x_low) / $x_span * ($box_width - [$box getDX]) }]
  set y [expr { $box_bottom + double([$box yMin] - $y_low) / $y_span * ($box_height - [$box getDY]) }]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
}
puts "anchor: [llength $anchored] flip-flops in $middle_name"

# Put each reader's capture register beside its SRAM's dout1 pin
# The read data leave the SRAM after the falling edge and are registered at
# once. Placed freely, the capture registers stood up to 75 um from their
# pins, and with an antenna diode that wire took SRAM 2's dout1[10] over the
# pin's 27.56 fF limit (runs/r18).
set captures 0
foreach sram $srams {
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if { ![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D" } {
        set register $inst
      }
    }
    if { $register eq "" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$register getBBox]
    if { $pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y } {
      set y [expr { [$sram_box yMin] - $margin - [$box getDY] }]
    } else {
      set y [expr { [$sram_box yMax] + $margin }]
    }
    $register setLocation [expr { round($pin_x - [$box getDX] / 2.0) }] [expr { round($y) }]
    lappend anchored $register
    incr captures
  }
}
puts "anchor: $captures capture registers beside their SRAMs' dout1 pins"

# Legalize them, then place the rest of the logic around them
detailed_placement -max_displacement {500 100}
foreach inst $anchored {
  $inst setPlacementStatus FIRM
}
global_placement {*}$placement_args
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
