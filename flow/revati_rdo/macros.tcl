# Partition and SRAM placement

# Place the partitions in a row in R0, quadrant 0 on the left
set index 0
foreach partition $partitions {
  set x [expr { $partition_left + $index * $partition_pitch }]
  $partition setOrient R0
  $partition setLocation $x $partition_bottom
  $partition setPlacementStatus FIRM
  incr index
}

# Place each SRAM under its partition with its din0 pins right under the
# partition's hit_word pins, bit for bit on average, mirrored about x so that
# port 0 faces the write strip and port 1's data pins face the corridor
# Every SRAM then sits the same distance in from its partition's left edge,
# which leaves the left end block wider than the right one for the chain
# and ring input registers. The two SRAMs beside the middle gap then move
# apart by the level's widening, half each, from the outer gaps, which hold
# little logic.
proc pin_centre_x { master pattern } {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [string match $pattern [$mterm getName]] } {
      set box [$mterm getBBox]
      set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 57 "[$master getName] has no pins matching $pattern"
  }
  return [expr { $sum / $count }]
}
set sram_offset [expr { [pin_centre_x [$db findMaster $partition_master] {hit_word\[*}] \
  - [pin_centre_x [$db findMaster $sram_master] {din0\[*}] }]
set sram_offset [expr { round($sram_offset / $manufacturing_grid) * $manufacturing_grid }]
if { $sram_offset < 0 || $sram_offset + $sram_width > $partition_width + $channel_width } {
  utl::error FLW 58 "The SRAMs would sit [microns $sram_offset] um in from their partitions"
}
puts [format "macros: SRAMs %.3f um in from their partitions' left edges" [microns $sram_offset]]
set widening [expr { round($::env(MIDDLE_GAP_WIDENING) / 2.0 * $dbu / $manufacturing_grid) \
  * $manufacturing_grid }]
set middle_index [expr { [llength $srams] / 2 }]
set index 0
foreach sram $srams {
  $sram setOrient MX
  set shift 0
  if { $index == $middle_index - 1 } {
    set shift [expr { -$widening }]
  } elseif { $index == $middle_index } {
    set shift $widening
  }
  $sram setLocation [expr { $partition_left + $index * $partition_pitch + $sram_offset + $shift }] \
    $sram_bottom
  $sram setPlacementStatus FIRM
  incr index
}

# Check every macro against the die, the manufacturing grid and the others
set die [$block getDieArea]
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $coordinate % $manufacturing_grid != 0 } {
      utl::error FLW 52 "[$inst getName] is off the manufacturing grid"
    }
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    utl::error FLW 53 "[$inst getName] lies outside the die"
  }
  foreach other [concat $partitions $srams] {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 54 "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "macros: %-28s %-4s at %9.3f %9.3f um, top edge %9.3f um" [$inst getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]]]
}

# Give every macro a halo of six sites beside it and 1 um above and below,
# which keeps cells off its pin edges, and remove the rows under both
set halo_x [expr { 6 * $site_width }]
set halo_y [expr { 1 * $dbu }]
foreach inst [concat $partitions $srams] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
cut_rows -halo_width_x [microns $halo_x] -halo_width_y [microns $halo_y]

# Keep logic out of the channels between the partitions
# The channels carry the spines and the wires between the strips. A soft
# blockage still lets repair buffers in.
set regions [top_regions $partitions $srams]
foreach region $regions {
  lassign $region name left bottom right top
  if { [string match channel_* $name] } {
    set blockage [odb::dbBlockage_create $block [expr { round($left * $dbu) }] \
      [expr { round($bottom * $dbu) }] [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]]
    $blockage setSoft
  }
}
