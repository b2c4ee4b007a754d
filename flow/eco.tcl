# Timing repair on the routed design, one round
source scripts/open_design.tcl

# Read the input round's database and its extracted wires
# Extraction drops the router's patches, so this session extracts only
# after it has written its database.
set input $::env(ECO_INPUT)
read_corners
read_db $::env(BUILD_DIR)/$input.odb
set_dont_use $::env(DONT_USE_CELLS)
if { $::env(REPAIR_DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(REPAIR_DONT_USE_CELLS)
}
source scripts/parasitics.tcl
source flow/route_retry.tcl

# Estimate every net from the placement, then read the extracted wires over
# the estimates
# The repair estimates each net that it changes, and without an estimate in
# the session it takes those nets for wires of no length (EST-0027). In the
# first round on the top of r17 it then drove 650 to 820 um runs, most of
# them on met1, from a buf_6, and the slew there reached 0.83 ns.
proc read_wires { input } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD_DIR)/${input}_$corner.spef
  }
}
read_wires $input

# Read the constraints on the extracted wires
# The port budgets count from the register whose clock arrival is nearest the
# mean, chosen when the constraints are read. Read before the wires, the
# choice fell on a register 0.2 ns later than sign-off's, and the repair read
# +0.121 ns on an output that sign-off failed at -0.096 ns (runs/r23).
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion {}
if { $::env(GRT_ALLOW_CONGESTION) eq "1" } {
  set congestion -allow_congestion
}
set route_args [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]

# Give each instance's master and location
proc instance_states { } {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Give each signal net's pins
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Give the worst setup and hold slack and the electrical margins left
proc measure { tag } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew_left [sta::max_slew_check_slack_limit]
  set capacitance_left [sta::max_capacitance_check_slack_limit]
  puts [format "eco: %s: setup %.3f ns, hold %.3f ns, %.2f of the worst slew and %.2f of the worst capacitance limit left" \
    $tag $setup $hold $slew_left $capacitance_left]
  return [list $setup $hold $slew_left $capacitance_left]
}

# Drop this round, so that the stage ends with its input, which the last
# route or round left clean
proc drop_round { reason } {
  global input
  if { $input ne "5_3_eco" } {
    file copy -force $::env(BUILD_DIR)/$input.odb $::env(BUILD_DIR)/5_3_eco.odb
    foreach corner $::env(CORNERS) {
      file copy -force $::env(BUILD_DIR)/${input}_$corner.spef $::env(BUILD_DIR)/5_3_eco_$corner.spef
    }
  }
  file mtime $::env(BUILD_DIR)/5_3_eco.odb [clock seconds]
  set channel [open $::env(BUILD_DIR)/5_3_eco.done w]
  puts $channel "round $::env(ECO_ROUND) $reason, result of round [expr { $::env(ECO_ROUND) - 1 }]"
  close $channel
  puts "eco: round $::env(ECO_ROUND) $reason and is dropped"
  exit
}

# Give the drivers of the signal nets whose extracted slew misses its limit
proc slew_drivers { } {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -violators -max_slew
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        dict set drivers [[$net_iterm getInst] getName] [$net getName]
      }
    }
  }
  return $drivers
}

# Give the master of the same function with at least twice the drive, or
# the strongest one above it
proc stronger_master { master_name } {
  if { ![regexp {^(.+)_([0-9]+)$} $master_name -> base drive] } {
    return ""
  }
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] || $other <= $drive } {
        continue
      }
      set usable 1
      foreach pattern [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE_CELLS)] {
        if { [string match $pattern $name] } {
          set usable 0
        }
      }
      if { $usable } {
        lappend candidates [list $other $master]
      }
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  foreach candidate $candidates {
    if { [lindex $candidate 0] >= 2 * $drive } {
      return [lindex $candidate 1]
    }
  }
  if { [llength $candidates] } {
    return [lindex $candidates end 1]
  }
  return ""
}

# Tell whether a point lies on a macro, where no buffer can stand
proc inside_macro { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Stop when nothing misses, with the input as the result
# The rounds after the level's timing rounds repair only the antennas that
# the last route broke, since the finish stage fails on any antenna left.
lassign [measure "round $::env(ECO_ROUND), before"] setup hold slew_left capacitance_left
set timing_met [expr { $setup >= 0 && $hold >= 0 && $slew_left >= 0 && $capacitance_left >= 0 }]

# Rebalance the clock in the first round that repairs timing, where the level
# asks for it, and mark the database that has it
# A round that repairs only antennas skips the timing branch. Tied to round 1,
# the balance was left out of r23 and r24, whose first round found an antenna,
# and the flat skew of clk at ss rose from 0.451 to 0.801 ns (runs/r25).
set clock_due [expr { $::env(ECO_CLOCK_TCL) ne ""
  && [odb::dbStringProperty_find $block eco_clock_balance] eq "NULL" }]
if { $clock_due && $::env(ECO_ROUND) > $::env(ECO_ROUNDS) } {
  utl::warn FLW 61 "The routed clock balance found no timing round to run in"
  set clock_due 0
}
set timing_met [expr { $timing_met && !$clock_due }]
set antennas_only [expr { $::env(ECO_ROUND) > $::env(ECO_ROUNDS) }]
set antennas [check_antennas]
puts "eco: round $::env(ECO_ROUND) starts with $antennas antenna nets"
if { ($timing_met || $antennas_only) && $antennas == 0 } {
  if { $input ne "5_3_eco" } {
    file copy -force $::env(BUILD_DIR)/$input.odb $::env(BUILD_DIR)/5_3_eco.odb
    foreach corner $::env(CORNERS) {
      file copy -force $::env(BUILD_DIR)/${input}_$corner.spef $::env(BUILD_DIR)/5_3_eco_$corner.spef
    }
  }

  # Date the result now, since the copy keeps the input's date and make would
  # otherwise run the stage again each time
  file mtime $::env(BUILD_DIR)/5_3_eco.odb [clock seconds]
  set channel [open $::env(BUILD_DIR)/5_3_eco.done w]
  puts $channel "clean after round [expr { $::env(ECO_ROUND) - 1 }]"
  close $channel
  puts "eco: nothing misses, round $::env(ECO_ROUND) not needed"
  exit
}

# Repair the antennas that the last route left before any more timing
# repair
# The repair runs in a session of its own, since in the session of a route
# the router took ten times as long to converge (runs/r14). Antennas that
# this round's own route breaks are left to the next round. They come first
# because a later timing round can be dropped (runs/r21), and the finish
# stage fails on any antenna left.
if { $antennas > 0 } {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  route_with_access $reports/eco_drc.rpt $route_args "eco: round $::env(ECO_ROUND)"
} else {
  set instances_before [instance_states]
  set pins_before [net_pins]

  # Repair with the routed wires' parasitics, then place the new and resized
  # cells around the others, which are locked where they stand
  set incremental {}
  set end_congestion $congestion
  if { $::env(ECO_CONGESTION_ITERATIONS) ne "" } {
    set incremental [list -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)]
    set end_congestion {}
  } elseif { $::env(GRT_REPAIR_CONGESTION_ITERATIONS) ne "" } {
    set incremental [list -congestion_iterations $::env(GRT_REPAIR_CONGESTION_ITERATIONS) {*}$congestion]
  }
  global_route -start_incremental {*}$incremental

  # Size up the drivers of the nets that miss their slew limit on the
  # extracted wires, in place of the slew and capacitance repair
  # That repair sees each net on its placement estimate, which runs shorter
  # than the routed wire on the worst nets. On r23's routed top it left every
  # extracted slew miss and changed 492 nets that missed only on estimates,
  # whose route then began at 22,759 violations (runs/r23). Clock nets and
  # clock buffers are left to the clock tree.
  if { $::env(ECO_SLEW_UPSIZE) eq "1" } {
    set upsized 0
    set strongest {}
    dict for {inst_name net_name} [slew_drivers] {
      set inst [$block findInst $inst_name]
      set master_name [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] || [$inst isFixed] } {
        continue
      }
      set master ""
      if { ![string match *clk* $master_name] } {
        set master [stronger_master $master_name]
      }
      if { $master ne "" && [$inst swapMaster $master] } {
        incr upsized
      } elseif { $master eq "" } {
        lappend strongest [list $inst $net_name]
      }
    }
    puts "eco: round $::env(ECO_ROUND) sized up $upsized drivers of nets over the slew limit on the extracted wires"
    read_wires $input

    # Buffer the nets whose drivers are already at their strongest drive
    # A gate drives its buffer from beside it. A buffer or a flop with a long
    # wire gets its buffer half way to the middle of its loads. Of r24's 73
    # slew misses, most were on such nets: complex gates at drive 4 into 100 to
    # 130 um of wire, the output flops, and repeaters on runs of 300 to 480 um.
    set buffered 0
    if { $::env(ECO_SLEW_BUFFER) eq "" } {
      set strongest {}
    }
    foreach entry $strongest {
      lassign $entry inst net_name
      set net [$block findNet $net_name]
      set output ""
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] eq $inst && [$iterm isOutputSignal] } {
          set output $iterm
        } elseif { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { $output eq "" || ![llength $loads] } {
        continue
      }
      lassign [$output getAvgXY] found x y
      set master_name [[$inst getMaster] getName]
      if { [string match *buf* $master_name] || [string match *df* $master_name] } {
        set load_x 0
        set load_y 0
        foreach iterm $loads {
          lassign [$iterm getAvgXY] found pin_x pin_y
          set load_x [expr { $load_x + $pin_x }]
          set load_y [expr { $load_y + $pin_y }]
        }
        set middle_x [expr { ($x + $load_x / [llength $loads]) / 2 }]
        set middle_y [expr { ($y + $load_y / [llength $loads]) / 2 }]
        if { ![inside_macro $middle_x $middle_y] } {
          set x $middle_x
          set y $middle_y
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      if { [catch {
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $net_name] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name eco_slew_buffer_$::env(ECO_ROUND)_$buffered -net_name eco_slew_net_$::env(ECO_ROUND)_$buffered
      } message] } {
        puts "eco: $net_name not buffered: $message"
        continue
      }
      incr buffered
    }
    puts "eco: round $::env(ECO_ROUND) buffered $buffered nets over the slew limit whose drivers are at their strongest"
    read_wires $input
  }

  # Estimate the wires again after the clock balance, since the repair refuses
  # to start while nets that the new buffers changed have no estimate (EST-0104)
  if { $clock_due } {
    source $::env(ECO_CLOCK_TCL)
    read_wires $input
    odb::dbStringProperty_create $block eco_clock_balance "round $::env(ECO_ROUND)"
  }

  # Free the antenna buffers for the slew and capacitance repair, which stops
  # on a net whose loads include a held cell (RSZ-3006), and hold them again
  # before the timing repairs, which could remove them
  set antenna_buffers {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] && [string match antenna_buffer* [$inst getName]] } {
      $inst setDoNotTouch 0
      lappend antenna_buffers $inst
    }
  }
  # A later round whose repair stops with an error is dropped
  # The timing repair keeps every buffer. Removing one makes the incremental
  # global router join the routes of its two nets, and on a copy of r19's
  # route that join stopped the second round with GRT-0703 and the whole
  # build with it (runs/r21).
  set failed [catch {
    if { $::env(ECO_SLEW_UPSIZE) ne "1" } {
      repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
    }
    foreach inst $antenna_buffers {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  } message]
  if { $failed } {
    if { $::env(ECO_ROUND) == 1 } {
      error $message
    }
    drop_round "stopped in its repair with $message"
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
         && [dict get $instances_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take up the wires of every net whose pins changed or moved
  set changed {}
  dict for {name state} [instance_states] {
    if { ![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state } {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} [net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      dict set changed $name 1
    }
  }
  set unwired 0
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: round $::env(ECO_ROUND) changed [dict size $changed] nets, $unwired of them routed before"
  global_route -end_incremental {*}$end_congestion
  route_with_access $reports/eco_drc.rpt $route_args "eco: round $::env(ECO_ROUND)"
}

# Route the nets of the last violations again
set violations [route_again $reports/eco_drc.rpt $route_args "eco: round $::env(ECO_ROUND)"]

# Keep a round only if it routes clean
if { $violations > 0 } {
  file copy -force $reports/eco_drc.rpt $reports/eco_drc_round$::env(ECO_ROUND).rpt
  drop_round "left $violations routing violations"
}
global_connect
check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose
write_db $::env(BUILD_DIR)/5_3_eco.odb
file delete $::env(BUILD_DIR)/5_3_eco.done

# Extract the new wires and report timing on them
foreach corner $::env(CORNERS) {
  extract_corner $corner $::env(BUILD_DIR)/5_3_eco_$corner.spef
}
measure "round $::env(ECO_ROUND), after"
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/eco_setup_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold_fast.txt
report_worst_slack -max -digits 3 > $reports/eco_wns.txt
report_tns -max -digits 3 >> $reports/eco_wns.txt
report_worst_slack -min -digits 3 >> $reports/eco_wns.txt
report_tns -min -digits 3 >> $reports/eco_wns.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/eco_electrical.txt
puts "eco: [rsz::hold_buffer_count] hold buffers"
report_design_area
