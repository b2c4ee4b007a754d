# Area, channel and clock targets of a level

# Limits from the specification
set hold_area_limit_pct 8.0
set partition_utilization_limit_pct 50.0
set top_utilization_limit_pct 45.0
set channel_limit_um 40.0
set insertion_limit_ns 6.0
set skew_limit_ns 0.7
set aspect_target 3.0
set aspect_tolerance 0.15

set partition_master rdo_quadrant
set stages {6_final 5_3_eco 5_route}
set utilization_tolerance_pct 5.0
set corner_names [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set timeout_s 1800

set failures 0
set checked 0

proc report_item { name passed detail } {
  global failures checked
  incr checked
  puts "own_targets: [expr { $passed ? {PASS} : {FAIL} }] $name: $detail"
  if { !$passed } {
    incr failures
  }
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Count as hold buffers the delay cells that the flow keeps for hold repair
set hold_buffer_masters [setting HOLD_BUFFER_CELLS \
  {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}]

# Take a level's routed database, or its newest one where estimates are asked for
if { [setting OWN_ESTIMATED 0] } {
  lappend stages 5_1_grt 4_cts 3_place
}

proc newest_database { level } {
  foreach stage $::stages {
    set path build/$level/$stage.odb
    if { [file exists $path] } {
      return $path
    }
  }
  error "build/$level holds no database of the stages $::stages"
}

# Sort a block's cells: hold buffers, physical-only cells and the rest
proc cell_areas { block } {
  set dbu [$block getDbUnitsPerMicron]
  set logic 0.0
  set taps 0.0
  set hold 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *tapvpwrvgnd* [$master getName]] } {
      set taps [expr { $taps + $area }]
      continue
    }
    set logic [expr { $logic + $area }]
    set is_hold [regexp {^hold[0-9]+$} [$inst getName]]
    foreach pattern $::hold_buffer_masters {
      if { [string match $pattern [$master getName]] } {
        set is_hold 1
      }
    }
    if { $is_hold } {
      set hold [expr { $hold + $area }]
      incr hold_count
    }
  }
  return [list $logic $taps $hold $hold_count]
}

proc row_area { block { box {} } } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set left [expr { double([$row_box xMin]) / $dbu }]
    set bottom [expr { double([$row_box yMin]) / $dbu }]
    set right [expr { double([$row_box xMax]) / $dbu }]
    set top [expr { double([$row_box yMax]) / $dbu }]
    if { $box ne {} } {
      lassign $box box_left box_bottom box_right box_top
      set left [expr { max($left, $box_left) }]
      set bottom [expr { max($bottom, $box_bottom) }]
      set right [expr { min($right, $box_right) }]
      set top [expr { min($top, $box_top) }]
    }
    if { $right > $left && $top > $bottom } {
      set area [expr { $area + ($right - $left) * ($top - $bottom) }]
    }
  }
  return $area
}

# Utilization: standard cells and taps over the rows, fill left out
proc utilization_pct { block } {
  lassign [cell_areas $block] logic taps
  set rows [row_area $block]
  if { $rows <= 0 } {
    error "[$block getName] has no rows"
  }
  return [list [expr { 100.0 * ($logic + $taps) / $rows }] [expr { $logic + $taps }] $rows]
}

proc open_second_database { path } {
  if { ![file exists $path] } {
    error "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# Read the internal clock tree path of a partition pin from its timing view
proc view_tree_paths { library pin } {
  if { ![file exists $library] } {
    error "$library is missing"
  }
  set channel [open $library r]
  set text [read $channel]
  close $channel
  if { ![regexp "pin *\\(\"?$pin\"?\\) *\\x7b(.*)" $text -> rest] } {
    error "$library has no pin $pin"
  }
  set paths [dict create]
  foreach kind {min max} {
    set pattern "timing_type *: *${kind}_clock_tree_path *;\[^\}\]*cell_rise\[^\"\]*\"(\[-0-9.eE\]+)"
    if { ![regexp $pattern $rest -> value] } {
      error "$library gives no ${kind}_clock_tree_path for $pin"
    }
    dict set paths $kind $value
  }
  return $paths
}

# Time one corner in a session of its own and print the clock figures
proc clock_session { level database corner } {
  global corner_names partition_master
  set corner_name [dict get $corner_names $corner]
  define_corners $corner
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
  set sram_lib build/revati_rdo/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib
  set view_dir [setting OWN_PARTITION_VIEWS build/rdo_quadrant/views]
  set view_lib $view_dir/${partition_master}_$corner_name.lib
  if { $level ne $partition_master } {
    foreach lib [list $sram_lib $view_lib] {
      if { ![file exists $lib] } {
        error "$lib is missing"
      }
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  set block [ord::get_db_block]

  # Read the functional constraints as sign-off does, clocks propagated
  set ::scan_enable_case 0
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]

  # Extract routed wires, or estimate them from placement
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[expr { $corner eq "slow" ? "max" : "min" }].calibre
  if { $routed } {
    # Read the extracted wires back, since the timer does not see them until
    # they are read as parasitics
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    set spef [setting OWN_WORK_DIR build/own_checks/targets_$level]/clock_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "own_targets_clock: $corner wires extracted with [file tail $rules]"
  } else {
    set ::env(CORNERS) $corner
    set ::env([string toupper $corner]_RC_RULES) $rules
    set ::env(SIGNAL_WIRE_LAYERS) [setting SIGNAL_WIRE_LAYERS "met1 met2"]
    set ::env(CLOCK_WIRE_LAYERS) [setting CLOCK_WIRE_LAYERS "met3 met4"]
    uplevel #0 source scripts/parasitics.tcl
    estimate_parasitics -placement
    puts "own_targets_clock: $corner wires estimated from placement"
  }

  # Take the late arrival at every flip-flop and macro clock pin, and add a
  # partition's own tree from its timing view
  if { $level ne $partition_master } {
    set internal [view_tree_paths $view_lib clk]
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend sinks [list [get_full_name $pin] [expr { [get_property $pin arrival_max_rise] - $source }]]
    }
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if { ![regexp {^clk[0-9]*$} $pin_name] || [$iterm getNet] eq "NULL" } {
          continue
        }
        set pin [get_pins "[$inst getName]/$pin_name"]
        set arrival [get_property $pin arrival_max_rise]
        if { $arrival eq "" || $clock_name ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] } {
          continue
        }
        set arrival [expr { $arrival - $source }]
        set name [get_full_name $pin]
        set sinks [lsearch -all -inline -not -index 0 -exact $sinks $name]
        if { [[$inst getMaster] getName] eq $partition_master } {
          lappend sinks [list "$name (own tree, latest)" [expr { $arrival + [dict get $internal max] }]]
          lappend sinks [list "$name (own tree, earliest)" [expr { $arrival + [dict get $internal min] }]]
        } else {
          lappend sinks [list $name $arrival]
        }
      }
    }
    if { ![llength $sinks] } {
      error "clock $clock_name reaches no register"
    }
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] earliest_pin earliest
    lassign [lindex $sorted end] latest_pin latest
    puts [format "own_targets_clock: clock %s corner %s sinks %d insertion %.4f earliest %.4f skew %.4f latest_pin %s earliest_pin %s" \
      $clock_name $corner [llength $sinks] $latest $earliest [expr { $latest - $earliest }] \
      [string map {" " _} $latest_pin] [string map {" " _} $earliest_pin]]
  }
}

proc run_checks { } {
  global partition_master hold_area_limit_pct partition_utilization_limit_pct top_utilization_limit_pct utilization_tolerance_pct
  global channel_limit_um insertion_limit_ns skew_limit_ns timeout_s

  set level [setting OWN_LEVEL [setting DESIGN ""]]
  if { $level ni [list $partition_master revati_rdo] } {
    error "OWN_LEVEL must be $partition_master or revati_rdo, not '$level'"
  }
  set database [setting OWN_DATABASE ""]
  if { $database eq "" } {
    set database [newest_database $level]
  }
  if { ![file exists $database] } {
    error "$database is missing"
  }

  # Time one corner when a parent session asks for it
  if { [info exists ::env(OWN_CORNER)] } {
    clock_session $level $database $::env(OWN_CORNER)
    return
  }

  puts "own_targets: $level from $database"
  read_db $database
  set block [ord::get_db_block]
  set partition_block ""
  if { $level ne $partition_master } {
    set partition_database [setting OWN_PARTITION_DATABASE ""]
    if { $partition_database eq "" } {
      set partition_database [newest_database $partition_master]
    }
    puts "own_targets: $partition_master from $partition_database"
    set partition_block [open_second_database $partition_database]
  }

  # Hold buffers: cells named by hold repair and delay cells
  lassign [cell_areas $block] logic taps hold hold_count
  if { $logic <= 0 } {
    error "$database holds no standard cells"
  }
  set share [expr { 100.0 * $hold / $logic }]
  report_item hold_buffers/$level [expr { $share < $hold_area_limit_pct }] \
    [format "%.2f%% of standard-cell area (under %.0f%%), %d cells of %.0f um2 in %.0f um2" \
      $share $hold_area_limit_pct $hold_count $hold $logic]
  if { $partition_block ne "" } {
    set partitions 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $partition_master } {
        incr partitions
      }
    }
    lassign [cell_areas $partition_block] partition_logic - partition_hold partition_count
    set flat_share [expr { 100.0 * ($hold + $partitions * $partition_hold) / ($logic + $partitions * $partition_logic) }]
    report_item hold_buffers/flat [expr { $flat_share < $hold_area_limit_pct }] \
      [format "%.2f%% of standard-cell area through both levels (under %.0f%%), top %d and %d x %d partition cells" \
        $flat_share $hold_area_limit_pct $hold_count $partitions $partition_count]
  }

  # Utilization of the partition, and of every free region of the top
  set partition_source [expr { $partition_block eq "" ? $block : $partition_block }]
  lassign [utilization_pct $partition_source] percent cells rows
  # The outline is sized for the target, so the whole must come within the
  # tolerance of it, while no region of the top may exceed it
  report_item utilization/$partition_master \
    [expr { abs($percent - $partition_utilization_limit_pct) <= $utilization_tolerance_pct }] \
    [format "%.1f%% (target %.0f%%, within %.0f points), %.0f um2 of cells and taps on %.0f um2 of rows" \
      $percent $partition_utilization_limit_pct $utilization_tolerance_pct $cells $rows]
  if { $level ne $partition_master } {
    source flow/revati_rdo/regions.tcl
    set partitions [instances_of_master $partition_master]
    set srams [instances_of_master $sram_master]
    set dbu [$block getDbUnitsPerMicron]
    set total_cells 0.0
    set total_rows 0.0
    foreach region [top_regions $partitions $srams] {
      lassign $region name left bottom right top
      set rows [row_area $block [list $left $bottom $right $top]]
      set cells 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master isBlock] || [$master isFiller] || ![$inst isPlaced] } {
          continue
        }
        set box [$inst getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
        if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
          set cells [expr { $cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
        }
      }
      set total_cells [expr { $total_cells + $cells }]
      set total_rows [expr { $total_rows + $rows }]
      if { $rows <= 0 } {
        report_item utilization/$name [expr { $cells == 0 }] [format "no rows, %.0f um2 of cells" $cells]
        continue
      }
      set percent [expr { 100.0 * $cells / $rows }]
      report_item utilization/$name [expr { $percent <= $top_utilization_limit_pct }] \
        [format "%.1f%% (at most %.0f%%), %.0f um2 of cells on %.0f um2 of rows, %.1f x %.1f um" \
          $percent $top_utilization_limit_pct $cells $rows [expr { $right - $left }] [expr { $top - $bottom }]]
    }
    set percent [expr { 100.0 * $total_cells / $total_rows }]
    report_item utilization/free_area \
      [expr { abs($percent - $top_utilization_limit_pct) <= $utilization_tolerance_pct }] \
      [format "%.1f%% (target %.0f%%, within %.0f points), %.0f um2 of cells on %.0f um2 of rows outside the partitions and SRAMs" \
        $percent $top_utilization_limit_pct $utilization_tolerance_pct $total_cells $total_rows]

    # Outline against the periphery strip, about three times as long as high
    set die [$block getDieArea]
    set ratio [expr { double([$die dx]) / [$die dy] }]
    report_item outline/aspect_ratio [expr { abs($ratio - $::aspect_target) <= $::aspect_tolerance }] \
      [format "%.2f to 1 (target %.0f to 1, within %.2f), die %.1f x %.1f um" $ratio $::aspect_target \
        $::aspect_tolerance [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]

    # Channels between neighbouring partitions
    set spans {}
    foreach inst $partitions {
      set box [$inst getBBox]
      lappend spans [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [$inst getName]]
    }
    set spans [lsort -real -index 0 $spans]
    if { [llength $spans] < 2 } {
      error "the top holds [llength $spans] partitions"
    }
    for { set index 1 } { $index < [llength $spans] } { incr index } {
      lassign [lindex $spans [expr { $index - 1 }]] - left_edge left_name
      lassign [lindex $spans $index] right_edge - right_name
      set width [expr { $right_edge - $left_edge }]
      report_item channel/$left_name-$right_name [expr { $width > 0 && $width <= $channel_limit_um }] \
        [format "%.2f um wide (at most %.0f um)" $width $channel_limit_um]
    }
  }

  # Clock insertion and skew, one session for each corner
  if { ![regexp {^([0-9]+)_} [file tail $database] -> stage] || $stage < 4 } {
    error "$database is from before the clock tree, so it has no insertion delay or skew"
  }
  set log_dir [setting OWN_WORK_DIR build/own_checks/targets_$level]
  file mkdir $log_dir
  foreach corner {slow fast} {
    set log $log_dir/clock_$corner.log
    puts "own_targets: timing the clock at the $corner corner, log in $log"
    set ::env(OWN_CORNER) $corner
    set ::env(OWN_LEVEL) $level
    set ::env(OWN_DATABASE) $database
    set status [catch { exec timeout $timeout_s openroad -exit -no_init -no_splash \
      -threads [setting NUM_THREADS 4] [info script] > $log 2>@1 } message]
    unset ::env(OWN_CORNER)
    set channel [open $log r]
    set lines [split [read $channel] "\n"]
    close $channel
    set figures [lsearch -all -inline -regexp $lines {^own_targets_clock: clock }]
    if { $status || ![llength $figures] } {
      error "the $corner corner session failed, see $log: [join [lrange $lines end-5 end] { }]"
    }
    foreach line $figures {
      if { ![regexp {^own_targets_clock: clock (\S+) corner \S+ sinks ([0-9]+) insertion (\S+) earliest (\S+) skew (\S+) latest_pin (\S+) earliest_pin (\S+)$} \
        $line -> clock sinks insertion earliest skew latest_pin earliest_pin] } {
        error "unreadable line in $log: $line"
      }
      report_item insertion/$clock/$corner [expr { $insertion <= $insertion_limit_ns }] \
        [format "%.3f ns (at most %.1f ns) at %s, %d clock pins" $insertion $insertion_limit_ns $latest_pin $sinks]
      report_item skew/$clock/$corner [expr { $skew <= $skew_limit_ns }] \
        [format "%.3f ns (at most %.1f ns), earliest %.3f ns at %s" $skew $skew_limit_ns $earliest $earliest_pin]
    }
  }
}

# Run every check; one that cannot run fails
if { [catch run_checks message] } {
  report_item "could not run" 0 $message
}
if { [info exists ::env(OWN_CORNER)] } {
  exit [expr { $failures > 0 }]
}
if { $failures || !$checked } {
  puts "own_targets: $failures of $checked items failed"
  exit 1
}
puts "own_targets: all $checked items passed"
exit 0
