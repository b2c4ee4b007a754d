# Top-level clock sinks
source flow/revati_rdo/regions.tcl
source scripts/fanout_tree.tcl

# Take the SRAM clock pins off the clock net before the tree is built
# The tree builder puts the SRAMs on its macro tree with the partitions, whose
# pins it clocks early by the partitions' own insertion delay. The SRAMs must
# see the clock with the top's registers instead.
proc set_aside_clock_sinks { } {
  global sram_master set_aside_pins
  set set_aside_pins {}
  foreach inst [instances_of_master $sram_master] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      lappend set_aside_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock_tree: [llength $set_aside_pins] SRAM clock pins set aside"
  split_register_sinks
}

# Give each clock's registers a trunk along the corridor from the die's
# middle, split twice into equal halves, with a tap at the middle of each
# quarter of the width, and build a tree below each tap
# The registers stand in the gaps, end blocks and strips over the whole
# width. One tree built over that band ran its branch to the right end block
# through a buffer near the left quarter, 1.7 ns after the other registers.
proc split_register_sinks { } {
  set ::trunk_roots {}
  set nets {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [sram_row_band] row_bottom row_top
  set trunk_y [expr { ([$die yMin] + $row_bottom) / 2 }]
  set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set quarter [expr { [$die dx] / 4 }]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set repeater_reach [expr { $::env(CTS_TRUNK_REPEATER_DISTANCE) * $dbu }]

  foreach port [clock_ports] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]

    # Take the registers off the port's net
    set registers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
        lappend registers $iterm
      }
    }
    if { ![llength $registers] } {
      lappend nets [$net getName]
      continue
    }
    foreach iterm $registers {
      $iterm disconnect
    }
    if { [llength [$net getITerms]] } {
      lappend nets [$net getName]
    }

    # Run the trunk from the port to the die's middle, with repeaters
    # The buffers' names differ from their nets' names. Where they were equal,
    # a SPEF reader took the nets' internal nodes for the buffers' pins, and
    # sign-off read those nets without parasitics (runs/r15).
    # The root's input stays open until the trees are built, or the tree
    # builder takes the root for a macro of the partitions' tree and delays
    # the partitions to balance it.
    set port_box [$bterm getBBox]
    set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
    set steps [expr { max(1, int(ceil(abs($centre_x - $port_x) / double($repeater_reach)))) }]
    set driver ""
    set trunk_net ""
    for { set step 1 } { $step <= $steps } { incr step } {
      set x [expr { $port_x + ($centre_x - $port_x) * $step / $steps }]
      set buffer [odb::dbInst_create $block $master ${port}_trunk_buffer_$step]
      place_buffer $buffer $x $trunk_y
      if { $driver eq "" } {
        lappend ::trunk_roots [list $buffer [$net getName]]
      } else {
        [$buffer findITerm A] connect $trunk_net
      }
      set trunk_net [odb::dbNet_create $block ${port}_trunk_$step]
      $trunk_net setSigType CLOCK
      [$buffer findITerm X] connect $trunk_net
      set driver $buffer
    }

    # Split the trunk at the middle and at the middle of each half
    set taps {}
    foreach half {0 1} {
      set half_x [expr { $centre_x + ($half ? 1 : -1) * $quarter }]
      set split [odb::dbInst_create $block $master ${port}_split_buffer_$half]
      place_buffer $split $half_x $trunk_y
      [$split findITerm A] connect $trunk_net
      set split_net [odb::dbNet_create $block ${port}_split_$half]
      $split_net setSigType CLOCK
      [$split findITerm X] connect $split_net
      foreach side {0 1} {
        set index [expr { 2 * $half + $side }]
        set tap_x [expr { $half_x + ($side ? 1 : -1) * $quarter / 2 }]
        set tap [odb::dbInst_create $block $master ${port}_tap_buffer_$index]
        place_buffer $tap $tap_x $trunk_y
        [$tap findITerm A] connect $split_net
        set tap_net [odb::dbNet_create $block ${port}_tap_$index]
        $tap_net setSigType CLOCK
        [$tap findITerm X] connect $tap_net
        lappend taps [list $index $tap $tap_net]
      }
    }

    # Hang each register on the tap of its quarter
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set index [expr { min(3, max(0, int(($x - [$die xMin]) / $quarter))) }]
      $iterm connect [lindex $taps $index 2]
      set count($index) [expr { [info exists count($index)] ? $count($index) + 1 : 1 }]
    }
    foreach entry $taps {
      lassign $entry index tap tap_net
      if { [info exists count($index)] } {
        lappend nets [$tap_net getName]
      } else {
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
      }
    }
    puts [format "clock_tree: %d registers on %s hung on four taps (%s), trunk of %d buffers" \
      [llength $registers] $port [join [lmap entry $taps { \
        expr { [info exists count([lindex $entry 0])] ? $count([lindex $entry 0]) : 0 } }] {, }] $steps]
    array unset count
  }

  # Build the trees of the partitions' net and of the taps
  upvar #0 cts_args cts_args
  lappend cts_args -clk_nets $nets
}

# Feed each trunk from its port's net again
proc reattach_trunk_roots { } {
  set block [ord::get_db_block]
  foreach entry $::trunk_roots {
    lassign $entry buffer port_net_name
    set input [$buffer findITerm A]
    set net [$input getNet]
    set port_net [$block findNet $port_net_name]
    if { $net eq $port_net } {
      continue
    }
    if { $net ne "NULL" } {
      $input disconnect
    }
    $input connect $port_net
    if { $net eq "NULL" } {
      continue
    }

    # Remove the buffers that drove only the root
    while { $net ne $port_net && ![llength [net_loads $net]] } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      set above [[tree_root_input $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      puts "clock_tree: $name removed, it drove only [$buffer getName]"
      set net $above
    }
  }
}

# Give the crossings of the SRAM row, the gaps and end blocks, as name and
# middle in database units
proc sram_row_crossings { } {
  global partition_master sram_master
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set crossings {}
  foreach region [top_regions [instances_of_master $partition_master] [instances_of_master $sram_master]] {
    lassign $region name left bottom right top
    if { [string match gap_* $name] || [string match end_block_* $name] } {
      lappend crossings [list $name [expr { round(($left + $right) / 2 * $dbu) }]]
    }
  }
  return $crossings
}

# Tell whether two heights lie on the same side of the SRAM row's middle
proc same_side { y other_y } {
  lassign [sram_row_band] row_bottom row_top
  set middle [expr { ($row_bottom + $row_top) / 2 }]
  return [expr { ($y > $middle) == ($other_y > $middle) }]
}

# Give the clock pins of the top's own flip-flops on a clock
proc register_clock_pins { clock_name } {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock_name -edge_triggered -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] eq "CORE" } {
      lappend pins $pin
    }
  }
  return $pins
}

# Drive a clock pin alone from a new buffer placed on it
proc clock_buffer_at { iterm input master name } {
  lassign [$iterm getAvgXY] found x y
  return [add_clock_buffer $input [list $iterm] $master $x $y $name]
}

# Give the boxes of the partitions and SRAMs
proc macro_boxes { } {
  global partition_master sram_master
  if { ![info exists ::macro_boxes] } {
    set ::macro_boxes {}
    foreach inst [concat [instances_of_master $partition_master] [instances_of_master $sram_master]] {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $::macro_boxes
}

# Give the lowest and highest edge of the SRAM row
proc sram_row_band { } {
  global sram_master
  set bottoms {}
  set tops {}
  foreach inst [instances_of_master $sram_master] {
    set box [$inst getBBox]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
}

# Place a buffer centred on a point, moved off any partition or SRAM to its
# nearest edge, where the legalizer finds rows
proc place_buffer { buffer x y } {
  set block [ord::get_db_block]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set master [$buffer getMaster]
  set half_width [expr { [$master getWidth] / 2 + $margin }]
  set half_height [expr { [$master getHeight] / 2 + $margin }]

  foreach box [macro_boxes] {
    lassign $box left bottom right top
    if { $x <= $left - $half_width || $x >= $right + $half_width
         || $y <= $bottom - $half_height || $y >= $top + $half_height } {
      continue
    }
    set moves [list [list [expr { $x - $left + $half_width }] x [expr { $left - $half_width }]] \
      [list [expr { $right + $half_width - $x }] x [expr { $right + $half_width }]] \
      [list [expr { $y - $bottom + $half_height }] y [expr { $bottom - $half_height }]] \
      [list [expr { $top + $half_height - $y }] y [expr { $top + $half_height }]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance axis value
    if { $axis eq "x" } {
      set x $value
    } else {
      set y $value
    }
  }
  $buffer setLocation [expr { round($x - [$master getWidth] / 2) }] \
    [expr { round($y - [$master getHeight] / 2) }]
  $buffer setPlacementStatus PLACED
}

# Estimate the wires again and update the timing
# After buffers move, the timer keeps some of the old delays until a full
# update. On a routed design the level's reader gives every net its placement
# estimate and then the extracted wires of the nets that they cover. A net
# whose loads change loses its extracted wires in the timer, and the loads
# left on it then saw the clock up to 0.4 ns early (runs/r25).
proc update_clock_estimates { } {
  if { [info exists ::clock_wires_reader] } {
    {*}$::clock_wires_reader
  } else {
    estimate_parasitics -placement
  }
  sta::find_timing -full_update
}

proc is_clock_buffer { inst } {
  set masters [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_DELAY_BUFFER) \
    $::env(CTS_SKEW_BUFFER)]
  return [expr { [lsearch -exact $masters [[$inst getMaster] getName]] >= 0 }]
}

# Give the middle of the box around located pins
proc pins_centre { pins } {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# Give every net of the clock trees below the given ports, down through the
# clock buffers, as depth and net, the deepest first
proc clock_tree_nets { ports } {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set level [list [[$block findBTerm $port] getNet]]
    set depth 0
    while { [llength $level] } {
      set next {}
      foreach net $level {
        lappend found [list $depth $net]
        foreach load [net_loads $net] {
          set inst [[lindex $load 0] getInst]
          if { [is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL" } {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set level $next
      incr depth
    }
  }
  return [lsort -integer -decreasing -index 0 $found]
}

proc clock_ports { } {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Give a new clock buffer on a net, placed at a point, that takes over some
# of the net's loads
proc add_clock_buffer { net iterms master x y name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  place_buffer $buffer $x $y
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $output
  }
  return $buffer
}

# Take a buffer out again, its loads back on its input net
proc remove_clock_buffer { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach load [net_loads $output] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Move each register that lies far from its leaf buffer to the nearest leaf
# buffer of its clock, where that is under half as far
# The tree builder's clusters keep a few registers hundreds of microns from
# their buffer.
proc move_far_registers { clock_name } {
  set block [ord::get_db_block]
  set reach [expr { $::env(CTS_LEAF_REACH) * [$block getDbUnitsPerMicron] }]
  set iterms [lmap pin [register_clock_pins $clock_name] { sta::sta_to_db_pin $pin }]
  set leaves {}
  foreach iterm $iterms {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [is_clock_buffer [$driver getInst]] } {
      dict set leaves [$driver getNet] [lrange [$driver getAvgXY] 1 2]
    }
  }
  set moved 0
  foreach iterm $iterms {
    set net [$iterm getNet]
    if { ![dict exists $leaves $net] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [dict get $leaves $net] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance <= $reach } {
      continue
    }
    set best $net
    set best_distance $distance
    dict for {leaf location} $leaves {
      lassign $location leaf_x leaf_y
      set other [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $other < $best_distance && [same_side $leaf_y $y] } {
        set best $leaf
        set best_distance $other
      }
    }
    if { $best_distance < $distance / 2 } {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "clock_tree: $moved registers on $clock_name moved to a nearer leaf buffer"
}

# Move each tree buffer that drives two or more clock buffers to the middle
# of them, from the leaves up
# The tree builder spreads its branch points evenly over the sinks' box, but
# the top's sinks lie in strips above and below the SRAMs, so some branches
# ran a millimetre to their leaf buffers.
proc place_tree_buffers { } {
  set moved 0
  foreach entry [clock_tree_nets [clock_ports]] {
    lassign $entry depth net
    set driver [$net getFirstOutput]
    set loads [net_loads $net]
    if { $driver eq "NULL" || [llength $loads] < 2 } {
      continue
    }
    if { [lsearch [lmap load $loads { is_clock_buffer [[lindex $load 0] getInst] }] 0] >= 0 } {
      continue
    }
    place_buffer [$driver getInst] {*}[pins_centre $loads]
    incr moved
  }
  puts "clock_tree: $moved tree buffers moved amid their loads"
}

# Give the point half way along the route from one location to another,
# with the bend that keeps the point off the macros
proc route_middle { from_x from_y to_x to_y } {
  set dx [expr { $to_x - $from_x }]
  set dy [expr { $to_y - $from_y }]
  set half [expr { (abs($dx) + abs($dy)) / 2 }]
  set x_first [expr { min($half, abs($dx)) }]
  set y_first [expr { min($half, abs($dy)) }]
  set points [list \
    [list [expr { $from_x + ($dx < 0 ? -$x_first : $x_first) }] \
      [expr { $from_y + ($dy < 0 ? $x_first - $half : $half - $x_first) }]] \
    [list [expr { $from_x + ($dx < 0 ? $y_first - $half : $half - $y_first) }] \
      [expr { $from_y + ($dy < 0 ? -$y_first : $y_first) }]]]
  foreach point $points {
    lassign $point x y
    set clear 1
    foreach box [macro_boxes] {
      lassign $box left bottom right top
      if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
        set clear 0
      }
    }
    if { $clear } {
      return $point
    }
  }
  return [lindex $points 0]
}

# Repair the clock nets whose estimated slew is over the limit, the deepest
# first: a buffer at a clock port, a repeater half way to loads that lie
# together far from their driver, or else a clone of the driver for half of
# the loads
proc repair_clock_slews { } {
  set strongest [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  set index 0
  for { set round 0 } { $round < 6 } { incr round } {
    update_clock_estimates

    # Find the slow nets, with the registers' own limit where they are loads
    set slow {}
    foreach entry [clock_tree_nets [clock_ports]] {
      lassign $entry depth net
      set limit $::env(CTS_MAX_SLEW)
      set worst 0
      foreach load [net_loads $net] {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        if { [[$inst getMaster] getType] eq "CORE" && ![is_clock_buffer $inst] } {
          set limit $::env(CTS_MAX_REGISTER_SLEW)
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
      if { $worst > $limit } {
        lappend slow $net
      }
    }
    if { ![llength $slow] } {
      break
    }

    foreach net $slow {
      set loads [net_loads $net]
      set iterms [lmap load $loads { lindex $load 0 }]
      set driver [$net getFirstOutput]
      lassign [pins_centre $loads] x y
      if { $driver eq "NULL" } {
        # Buffer the port
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        add_clock_buffer $net $iterms $strongest [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }] clock_repair_$index
        puts "clock_tree: [$net getName] buffered at its port"
        incr index
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { abs($x - $driver_x) + abs($y - $driver_y) > $span } {
        # Add a repeater half way
        add_clock_buffer $net $iterms $strongest {*}[route_middle $driver_x $driver_y $x $y] \
          clock_repair_$index
        puts "clock_tree: [$net getName] given a repeater half way to its [llength $loads] loads"
      } else {
        # Copy the driver for half of the loads
        set inst [$driver getInst]
        set half [lmap load [lindex [split_by_location $loads [expr { [llength $loads] - 1 }]] 1] {
          lindex $load 0
        }]
        add_clock_buffer [[$inst findITerm A] getNet] $half [$inst getMaster] $driver_x $driver_y \
          clock_repair_$index
        puts "clock_tree: [$net getName] split, [llength $half] of [llength $loads] loads on a copy of [$inst getName]"
      }
      incr index
    }
  }
  if { [llength $slow] } {
    puts "clock_tree: [llength $slow] clock nets still over their slew limit"
  }
}

# Delay the branches of a clock's tree whose sinks see the clock early, each
# by a buffer ahead of the highest buffer whose sinks are all early, until
# every sink lies within the window of the latest. Early registers on a net
# that is not early get a buffer of their own.
# The tree's branches run to strips of different length, which left the
# top's registers 0.5 ns apart on the main clock, and the ring clock's
# registers in the two end blocks 0.78 ns apart (runs/r15). In r25 a write
# data register shared its leaf net with a repeater to a later branch, and
# saw the clock 0.6 ns before the other registers.
proc balance_register_tree { port { prefix skew } } {
  global partition_master
  set master [[ord::get_db] findMaster $::env(CTS_SKEW_BUFFER)]
  set added 0
  for { set round 0 } { $round < $::env(CTS_SKEW_ROUNDS) } { incr round } {
    update_clock_estimates

    # Find the latest sink below each net, the partitions left out
    set latest {}
    foreach entry [clock_tree_nets $port] {
      lassign $entry depth net
      set arrivals {}
      foreach load [net_loads $net] {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if { [is_clock_buffer $inst] } {
          if { [dict exists $latest [$output getNet]] } {
            lappend arrivals [dict get $latest [$output getNet]]
          }
        } elseif { [[$inst getMaster] getName] ne $partition_master } {
          lappend arrivals [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      if { [llength $arrivals] } {
        dict set latest $net [tcl::mathfunc::max {*}$arrivals]
      }
    }
    set bound [expr { [tcl::mathfunc::max {*}[dict values $latest]] - $::env(CTS_SKEW_WINDOW) }]

    # Delay the early branches whose parents are not early
    set early {}
    dict for {net arrival} $latest {
      set driver [$net getFirstOutput]
      if { $arrival >= $bound || $driver eq "NULL" } {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if { [dict exists $latest $parent] && [dict get $latest $parent] < $bound } {
        continue
      }
      lappend early [$driver getInst]
    }

    # Find the early registers on the nets that are not early
    set early_registers {}
    dict for {net arrival} $latest {
      if { $arrival < $bound } {
        continue
      }
      set loads {}
      foreach load [net_loads $net] {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        if { [is_clock_buffer $inst] || [[$inst getMaster] getName] eq $partition_master } {
          continue
        }
        if { [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]] < $bound } {
          lappend loads $load
        }
      }
      if { [llength $loads] } {
        lappend early_registers [list $net $loads]
      }
    }
    if { ![llength $early] && ![llength $early_registers] } {
      break
    }
    foreach inst $early {
      set input [$inst findITerm A]
      lassign [$input getAvgXY] found x y
      add_clock_buffer [$input getNet] [list $input] $master $x $y ${port}_${prefix}_$added
      incr added
    }
    foreach entry $early_registers {
      lassign $entry net loads
      add_clock_buffer $net [lmap load $loads { lindex $load 0 }] $master {*}[pins_centre $loads] \
        ${port}_${prefix}_$added
      incr added
    }
  }
  puts "clock_tree: $added buffers delay early branches of the register tree of $port"
  return $added
}

# Delay the earlier of the register trees below and above the SRAM row, with
# delay buffers at its root, until their mean arrivals meet
# The upper tree's root stands at the top of the middle gap, and its sinks
# saw the clock 0.6 ns before the lower tree's.
proc balance_register_trees { } {
  global sram_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set gap ""
  for { set index 0 } { $index < 6 } { incr index } {
    update_clock_estimates
    set trees {}
    set pins [register_clock_pins $::env(CLOCK_PORT)]
    foreach inst [instances_of_master $sram_master] {
      foreach pin {clk0 clk1} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
    }
    foreach pin $pins {
      set root [tree_root [sta::sta_to_db_pin $pin]]
      dict lappend trees $root [get_property $pin arrival_max_rise]
    }
    if { [dict size $trees] < 2 } {
      return
    }
    set means {}
    dict for {root arrivals} $trees {
      lappend means [list [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] $root]
    }
    set means [lsort -real -index 0 $means]
    lassign [lindex $means 0] early_mean early_root
    set late_mean [lindex $means end 0]
    set new_gap [expr { $late_mean - $early_mean }]
    if { $gap ne "" && $new_gap >= $gap } {
      remove_clock_buffer $buffer
      update_clock_estimates
      puts [format "clock_tree: register trees left %.3f ns apart, a %s more made it %.3f ns" \
        $gap $::env(CTS_DELAY_BUFFER) $new_gap]
      return
    }
    set gap $new_gap
    if { $gap < 0.05 } {
      break
    }
    lassign [$early_root getAvgXY] found x y
    set buffer [add_clock_buffer [$early_root getNet] [list $early_root] $master $x $y \
      register_tree_delay_$index]
    puts [format "clock_tree: register tree below %s delayed, its mean %.3f ns against %.3f ns" \
      [[$early_root getInst] getName] $early_mean $late_mean]
  }
  update_clock_estimates
  puts [format "clock_tree: register trees %.3f ns apart" $gap]
}

# Hang each set-aside pin on a buffer of its own beside it, fed from the input
# of the nearest leaf buffer of the register tree, so that the pin sees the
# clock when that buffer's registers do
proc attach_clock_sinks { } {
  global set_aside_pins
  set block [ord::get_db_block]

  reattach_trunk_roots

  # Gather stray registers
  foreach clock [all_clocks] {
    move_far_registers [get_name $clock]
  }

  # Find the leaf buffers that drive the top's registers on clk
  set leaves {}
  foreach pin [register_clock_pins $::env(CLOCK_PORT)] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver ne "NULL" } {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  if { ![dict size $leaves] } {
    utl::error FLW 60 "No leaf buffers on the register tree of $::env(CLOCK_PORT)"
  }

  set index 0
  foreach entry $set_aside_pins {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found x y

    # Take the nearest leaf buffer
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { ![same_side $leaf_y $y] } {
        continue
      }
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }

    # Place a twin of it at the pin and drive the pin alone
    set buffer [clock_buffer_at $iterm [[$best findITerm A] getNet] [$best getMaster] sram_clock_$index]
    puts [format "clock_tree: %s/%s on %s beside %s, %.0f um from it" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$buffer getName] [$best getName] \
      [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
    incr index
  }

  # Rework the tree for slew and skew
  centre_partition_buffers
  place_tree_buffers
  buffer_partition_pins
  cross_sram_row_in_gaps
  repair_clock_slews
  foreach port [clock_ports] {
    balance_register_tree $port
  }
  balance_register_trees
  centre_clock_trees
}

# Give each clock net that crosses the SRAM row a repeater in the middle of
# the gap or end block nearest its driver and its far loads
# Placement estimates take such a net straight over the SRAMs, but below met5
# it can cross only beside them. The global router routes the clock after
# the signals have taken the gaps' tracks and sent clock nets on detours of
# up to 1.5 mm. A pin in the middle of a gap can only be reached along it.
proc cross_sram_row_in_gaps { } {
  set block [ord::get_db_block]
  lassign [sram_row_band] row_bottom row_top
  set middle [expr { ($row_bottom + $row_top) / 2 }]
  set crossings [sram_row_crossings]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]

  set index 0
  foreach entry [clock_tree_nets [clock_ports]] {
    set net [lindex $entry 1]
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set driver_x [$box xMin]
      set driver_y [$box yMin]
    }
    if { $driver_y >= $row_bottom && $driver_y <= $row_top } {
      continue
    }

    # Find the loads on the far side of the row
    set far {}
    foreach load [net_loads $net] {
      lassign $load iterm x y
      if { ($driver_y < $row_bottom && $y > $row_top) || ($driver_y > $row_top && $y < $row_bottom) } {
        lappend far $load
      }
    }
    if { ![llength $far] } {
      continue
    }

    # Take the crossing with the shortest path from the driver to the loads
    # A port's loads are the roots of separate trees, which are delayed
    # apart later, so each crosses on a repeater of its own.
    if { $driver ne "NULL" } {
      set groups [list $far]
    } else {
      set groups [lmap load $far { list $load }]
    }
    foreach group $groups {
      set far_x [lindex [pins_centre $group] 0]
      set best ""
      foreach crossing $crossings {
        lassign $crossing name x
        set length [expr { abs($driver_x - $x) + abs($far_x - $x) }]
        if { $best eq "" || $length < $best_length } {
          set best $crossing
          set best_length $length
        }
      }
      lassign $best name x
      set buffer [add_clock_buffer $net [lmap load $group { lindex $load 0 }] $master $x $middle \
        gap_repeater_$index]
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $middle - [$master getHeight] / 2 }]
      puts [format "clock_tree: %s crosses the SRAM row in %s on %s, %d loads" [$net getName] $name \
        [$buffer getName] [llength $group]]
      incr index
    }
  }
  puts "clock_tree: $index clock nets cross the SRAM row on repeaters in the gaps"
}

# Move each buffer that drives partition clock pins to the middle of them,
# just below the partitions, so that its branches are of equal length
# The tree builder leaves the buffer of each pair of partitions in the middle
# channel, 370 um from the inner pin and 1,110 um from the outer one.
proc centre_partition_buffers { } {
  global partition_master
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [instances_of_master $partition_master] {
    set driver [[[$inst findITerm $::env(CLOCK_PORT)] getNet] getFirstOutput]
    if { $driver ne "NULL" } {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  dict for {name buffer} $drivers {
    set xs {}
    set ys {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set master [$buffer getMaster]
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2 }]
    set y [expr { [tcl::mathfunc::min {*}$ys] - 2 * [$master getHeight] }]
    $buffer setLocation $x $y
    puts [format "clock_tree: %s moved to %.1f %.1f um, amid %d partition clock pins" $name \
      [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }] \
      [llength $xs]]
  }
}

# Give a pin's clock arrival at the slow corner
proc clock_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Give the earliest and latest arrival at the partitions' flip-flops, from
# their clock pins and the insertion delay of their slow view
proc partition_flop_arrivals { } {
  global partition_master
  set pins {}
  foreach inst [instances_of_master $partition_master] {
    lappend pins [clock_arrival [$inst getName]/$::env(CLOCK_PORT)]
  }
  lassign [partition_insertion_delay] early late
  return [list [expr { [tcl::mathfunc::min {*}$pins] + $early }] [expr { [tcl::mathfunc::max {*}$pins] + $late }]]
}

# Give the earliest and latest arrival at the top's registers and SRAMs
proc top_sink_arrivals { } {
  global sram_master
  set arrivals {}
  foreach pin [register_clock_pins $::env(CLOCK_PORT)] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  foreach inst [instances_of_master $sram_master] {
    foreach pin {clk0 clk1} {
      lappend arrivals [clock_arrival [$inst getName]/$pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Drive each partition clock pin from a buffer of its own beside it
# The pin takes the partition's whole clock input, 0.11 pF, and the
# partition's view counts its insertion delay from a sharp edge there.
proc buffer_partition_pins { } {
  global partition_master
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  set index 0
  foreach inst [instances_of_master $partition_master] {
    set iterm [$inst findITerm $::env(CLOCK_PORT)]
    clock_buffer_at $iterm [$iterm getNet] $master partition_clock_$index
    incr index
  }
  puts "clock_tree: $index partition clock pins on buffers of their own"
}

# Delay the register tree, SRAMs included, or the partitions' tree, with
# delay buffers at its root, until the top's sinks are centred on the
# partitions' flip-flops
# The tree builder leaves the top's sinks early, and balancing the register
# tree can leave them late.
proc centre_clock_trees { } {
  global partition_master sram_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]

  # Find the roots' inputs on the port's net
  set roots(register) {}
  foreach pin [register_clock_pins $::env(CLOCK_PORT)] {
    lappend roots(register) [tree_root [sta::sta_to_db_pin $pin]]
  }
  foreach inst [instances_of_master $sram_master] {
    foreach pin {clk0 clk1} {
      lappend roots(register) [tree_root [$inst findITerm $pin]]
    }
  }
  set roots(partition) {}
  foreach inst [instances_of_master $partition_master] {
    lappend roots(partition) [tree_root [$inst findITerm $::env(CLOCK_PORT)]]
  }
  foreach side {register partition} {
    set roots($side) [lsort -unique $roots($side)]
  }

  update_clock_estimates
  for { set index 0 } { $index < 4 } { incr index } {
    lassign [partition_flop_arrivals] partition_early partition_late
    lassign [top_sink_arrivals] top_early top_late
    set spread [expr { max($partition_late, $top_late) - min($partition_early, $top_early) }]
    set offset [expr { ($partition_early + $partition_late - $top_early - $top_late) / 2 }]
    set side [expr { $offset > 0 ? "register" : "partition" }]

    # Put a delay buffer ahead of each of the side's roots
    set buffers {}
    set groups {}
    foreach iterm $roots($side) {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
    dict for {net_name inputs} $groups {
      lassign [[lindex $inputs 0] getAvgXY] found x y
      lappend buffers [add_clock_buffer [$block findNet $net_name] $inputs $master $x $y \
        ${side}_tree_delay_${index}_[llength $buffers]]
    }
    update_clock_estimates
    lassign [partition_flop_arrivals] partition_early partition_late
    lassign [top_sink_arrivals] top_early top_late
    set new_spread [expr { max($partition_late, $top_late) - min($partition_early, $top_early) }]
    if { $new_spread >= $spread } {
      puts [format "clock_tree: %s tree left as it is, a %s more made the spread %.3f ns (was %.3f)" \
        $side $::env(CTS_DELAY_BUFFER) $new_spread $spread]
      foreach buffer $buffers {
        remove_clock_buffer $buffer
      }
      update_clock_estimates
      break
    }
    puts [format "clock_tree: %s tree delayed by a %s, spread %.3f ns (was %.3f)" \
      $side $::env(CTS_DELAY_BUFFER) $new_spread $spread]
    set roots($side) [lmap buffer $buffers { $buffer findITerm A }]
  }
}

# Give the clock input of the highest cell of the tree above a clock pin,
# the one on the port's net
proc tree_root { iterm } {
  while { [[$iterm getNet] getFirstOutput] ne "NULL" } {
    set iterm [tree_root_input [[[$iterm getNet] getFirstOutput] getInst]]
  }
  return $iterm
}

# Give a clock tree cell's clock input
proc tree_root_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  utl::error FLW 63 "No clock input on [$inst getName]"
}

# Report the clock arrival and slew at the slow corner at each kind of sink
# A partition's flip-flops see the clock later than its pin by the insertion
# delay that its timing view gives.
proc report_clock_sinks { file_name } {
  global partition_master sram_master
  update_clock_estimates
  set channel [open $file_name w]
  puts $channel [format "%-34s %8s %8s %8s %6s" sink min_ns mean_ns max_ns count]

  set arrivals {}
  foreach pin [register_clock_pins $::env(CLOCK_PORT)] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  report_arrival_row $channel "top registers" $arrivals

  set srams {}
  foreach inst [instances_of_master $sram_master] {
    foreach pin {clk0 clk1} {
      set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
      lappend srams $arrival
      report_arrival_row $channel "[$inst getName]/$pin" [list $arrival]
    }
  }
  report_arrival_row $channel "SRAM clock pins" $srams

  set partition_pins {}
  set partition_flops {}
  foreach inst [instances_of_master $partition_master] {
    set pin [get_pins [$inst getName]/$::env(CLOCK_PORT)]
    set arrival [get_property $pin arrival_max_rise]
    lappend partition_pins $arrival
    report_arrival_row $channel "[$inst getName]/$::env(CLOCK_PORT)" [list $arrival]
  }
  report_arrival_row $channel "partition clock pins" $partition_pins

  # Add the partition's own tree from its slow view
  lassign [partition_insertion_delay] early late
  set partition_flops [list [expr { [tcl::mathfunc::min {*}$partition_pins] + $early }] \
    [expr { [tcl::mathfunc::max {*}$partition_pins] + $late }]]
  report_arrival_row $channel "partition flip-flops (view)" $partition_flops
  set all [concat $arrivals $srams $partition_flops]
  puts $channel [format "domain: earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]]

  # Add the worst slew at each kind of clock pin, both clocks
  set kinds {}
  foreach entry [clock_tree_nets [clock_ports]] {
    foreach load [net_loads [lindex $entry 1]] {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [is_clock_buffer $inst] } {
        set kind "clock buffers"
      } elseif { $master eq $partition_master } {
        set kind "partition clock pins"
      } elseif { $master eq $sram_master } {
        set kind "SRAM clock pins"
      } else {
        set kind "registers"
      }
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if { ![dict exists $kinds $kind] || $slew > [lindex [dict get $kinds $kind] 0] } {
        dict set kinds $kind [list $slew [$inst getName]]
      }
    }
  }
  dict for {kind worst} $kinds {
    puts $channel [format "slew: %s at most %.3f ns (%s)" $kind {*}$worst]
  }
  close $channel
  puts "clock_tree: arrivals in $file_name"
}

proc report_arrival_row { channel name arrivals } {
  if { ![llength $arrivals] } {
    puts $channel [format "%-34s %8s %8s %8s %6d" $name - - - 0]
    return
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  puts $channel [format "%-34s %8.3f %8.3f %8.3f %6d" $name [tcl::mathfunc::min {*}$arrivals] $mean \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Read the partition's earliest and latest clock tree path from its slow view
proc partition_insertion_delay { } {
  global partition_master
  foreach file_name $::env(SLOW_LIB_FILES) {
    if { [string match "*/${partition_master}_*" $file_name] } {
      set channel [open $file_name r]
      set text [read $channel]
      close $channel
      set pin [string first "pin(\"$::env(CLOCK_PORT)\")" $text]
      set text [string range $text $pin [expr { $pin + 1000 }]]
      regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early
      regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late
      return [list $early $late]
    }
  }
  utl::error FLW 61 "No slow view of $partition_master"
}
