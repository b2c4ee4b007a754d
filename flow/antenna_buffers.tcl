# Antenna buffers
#
# A long net that ends on a small gate breaks the side-area antenna rule
# whatever the number of diodes: 700 um of met5 into a flip-flop input
# (0.159 um2) gives a ratio near 11,000, and the rule allows at most 11,600
# with 52 diodes. The partitions' abstract and the SRAM views give each pin
# 0.06 um2, so that 200 um into one of them is already beyond repair. A
# buffer with a large input gate is put beside each such pin, so that the
# long wire ends on the buffer and the pin's own wire is a few microns.

# Read the gate area of every input pin from the LEF files
proc read_gate_areas { files } {
  set areas [dict create]
  foreach file $files {
    set stream [open $file]
    set macro ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA {
          set key $macro/$pin
          set area [lindex $words 1]
          if { [dict exists $areas $key] } {
            set area [expr { $area + [dict get $areas $key] }]
          }
          dict set areas $key $area
        }
      }
    }
    close $stream
  }
  return $areas
}

set gate_areas [read_gate_areas [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)]]
set ratio_limit $::env(ANTENNA_BUFFER_RATIO)
set buffer_cells $::env(ANTENNA_BUFFER_CELLS)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Find the input pins whose distance from their driver, per um2 of gate,
# is over the limit
set far_pins {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set source {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set source [list [$box xCenter] [$box yCenter]]
  }
  if { $source eq "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if { ![dict exists $gate_areas $key] || [$master getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    set gate [dict get $gate_areas $key]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set distance [expr { (abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])) / double($microns) }]
    if { $distance / $gate > $ratio_limit } {
      lappend far_pins [list $iterm $distance $x $y]
    }
  }
}
puts "antenna_buffers: [llength $far_pins] input pins lie farther from their driver than $ratio_limit um per um2 of gate"

# Buffer each with the smallest buffer whose gate brings it within the limit
set count 0
set antenna_buffers {}
foreach far_pin $far_pins {
  lassign $far_pin iterm distance x y
  foreach cell $buffer_cells {
    if { $distance / [dict get $gate_areas $cell/A] <= $ratio_limit } {
      break
    }
  }
  insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr { $x / double($microns) }] [expr { $y / double($microns) }]] \
    -buffer_name antenna_buffer -net_name antenna_net

  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      lappend antenna_buffers [$driver getInst]
    }
  }
  incr count
}

# Tie the buffers to the supplies, then keep them at their size through the
# timing repairs
# global_connect skips a held cell, so the buffers are tied before they are
# held (runs/r15).
global_connect
foreach buffer $antenna_buffers {
  $buffer setDoNotTouch 1
}
puts "antenna_buffers: inserted $count buffers"
