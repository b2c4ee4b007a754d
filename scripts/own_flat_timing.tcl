# Flat timing across the top and its partitions

# Limits from the specification
set insertion_limit_ns 6.0
set skew_limit_ns 0.7

set top_level revati_rdo
set partition_master rdo_quadrant
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set modes {func shift}
set corner_names [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set corner_rules [dict create slow max fast min]
set timeout_s 3600

set failures 0
set checked 0

proc report_item { name passed detail } {
  global failures checked
  incr checked
  puts "own_flat_timing: [expr { $passed ? {PASS} : {FAIL} }] $name: $detail"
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

proc require_file { path } {
  if { ![file exists $path] } {
    error "$path is missing"
  }
  return $path
}

proc cell_library { corner } {
  return [require_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $::corner_names $corner].lib]
}

proc rc_rules { corner } {
  return [require_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre]
}

# Find a level's routed database, or its latest one where estimates are allowed
proc level_database { level } {
  set stages {6_final 5_3_eco 5_route}
  if { [setting OWN_ESTIMATED 0] } {
    lappend stages 5_1_grt 4_cts
  }
  foreach stage $stages {
    if { [file exists build/$level/$stage.odb] } {
      return build/$level/$stage.odb
    }
  }
  error "build/$level holds no routed database ([join $stages {, }])"
}

# Run a session of this script in another tool, and give its log lines
proc child_session { tool role log settings } {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set ::env(OWN_FLAT_ROLE) $role
  set status [catch { exec timeout $::timeout_s $tool -exit -no_init -no_splash \
    -threads [setting NUM_THREADS 4] [info script] > $log 2>@1 } message]
  unset ::env(OWN_FLAT_ROLE)
  set channel [open $log r]
  set lines [split [read $channel] "\n"]
  close $channel
  if { $status } {
    error "the $role session failed ($message), see $log: [join [lrange $lines end-4 end] { }]"
  }
  return $lines
}

# Write a level's netlist and one corner's parasitics from its database
proc prepare_session { } {
  set database [require_file $::env(OWN_DATABASE)]
  set corner $::env(OWN_CORNER)
  read_db $database
  set block [ord::get_db_block]
  if { [info exists ::env(OWN_NETLIST)] } {
    write_verilog $::env(OWN_NETLIST)
    puts "own_flat_prepare: netlist $::env(OWN_NETLIST)"
  }

  # Extract the routed wires, or estimate them where that is allowed
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [rc_rules $corner]
    write_spef $::env(OWN_SPEF)
    puts "own_flat_prepare: parasitics extracted [file tail [rc_rules $corner]]"
  } elseif { [setting OWN_ESTIMATED 0] } {
    define_corners $corner
    foreach lib [concat [list [cell_library $corner]] [setting OWN_LIBRARIES ""]] {
      read_liberty -corner $corner [require_file $lib]
    }
    set ::env(CORNERS) $corner
    set ::env([string toupper $corner]_RC_RULES) [rc_rules $corner]
    set ::env(SIGNAL_WIRE_LAYERS) [setting SIGNAL_WIRE_LAYERS "met1 met2"]
    set ::env(CLOCK_WIRE_LAYERS) [setting CLOCK_WIRE_LAYERS "met3 met4"]
    uplevel #0 source scripts/parasitics.tcl
    if { [catch { estimate_parasitics -global_routing -spef_file $::env(OWN_SPEF) }] } {
      estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
    }
    puts "own_flat_prepare: parasitics estimated"
  } else {
    error "$database has no routed wires to extract"
  }
}

# Time one mode at one corner, flat, and write the clock report in the functional mode
proc time_session { } {
  global top_level partition_master sram_master
  set mode $::env(OWN_MODE)
  set corner $::env(OWN_CORNER)
  set reports $::env(OWN_REPORT_DIR)
  file mkdir $reports

  # Link the top with its partitions as their netlists
  read_liberty [cell_library $corner]
  read_liberty [require_file build/$top_level/macros/$sram_master.lib]
  read_verilog [require_file $::env(OWN_PARTITION_NETLIST)]
  read_verilog [require_file $::env(OWN_TOP_NETLIST)]
  link_design $top_level
  set partitions [get_cells * -filter "ref_name == $partition_master"]
  if { [llength $partitions] != 4 } {
    error "the top holds [llength $partitions] partitions, not 4"
  }

  # Fail on a cell without a timing view, which the link leaves as a black box
  # Fill and tap cells have none and carry no signal.
  set missing {}
  foreach cell [get_cells -hierarchical *] {
    if { [get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL} } {
      continue
    }
    set master [get_property $cell ref_name]
    if { ![regexp {__(fill|tapvpwrvgnd|decap)_[0-9]+$} $master] } {
      lappend missing "[get_full_name $cell] ($master)"
    }
  }
  if { [llength $missing] } {
    error "[llength $missing] cells have no timing view, such as [lindex $missing 0]"
  }

  # Read the top's parasitics, then the partition's once for each instance
  # A net through a partition port has one parasitic network. Reading the top
  # replaces it whole, so the top must come first, and a read with -path adds to it.
  if { $::env(OWN_TOP_SPEF) ne "none" } {
    read_spef [require_file $::env(OWN_TOP_SPEF)]
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [require_file $::env(OWN_PARTITION_SPEF)]
  }

  # Read the mode's constraints as sign-off does, with 5% on-chip variation
  if { $mode eq "func" } {
    set ::scan_enable_case 0
  }
  set ::clock_tree_built 1
  read_sdc [require_file constraints/${top_level}_$mode.sdc]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]

  # Count the drivers whose loaded nets carry no or only part of their
  # parasitics, at the top and inside the partitions
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found [0-9]+ unannotated drivers} $text] || ![regexp {Found [0-9]+ partially unannotated drivers} $text] } {
    error "unreadable annotation report: [string range $text 0 200]"
  }
  set counts [dict create top,none 0 top,part 0 partition,none 0 partition,part 0 unloaded 0]
  set section ""
  foreach line [split $text "\n"] {
    if { [regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partly] } {
      set section [expr { $partly eq "" ? "none" : "part" }]
      continue
    }
    if { ![regexp {^ (\S+)$} $line -> name] || $section eq "" } {
      continue
    }
    set level [expr { [regexp {^u_quadrant[0-9]+/} $name] ? "partition" : "top" }]

    # Skip a driver only when its pin is found with no net or its net has no load
    # A driver that cannot be looked up counts as missing parasitics.
    if { $section eq "none" } {
      set pin [get_pins -quiet $name]
      if { $pin ne "" } {
        set net [get_nets -quiet -of_objects $pin]
      } elseif { [get_ports -quiet $name] ne "" } {
        set net [get_nets -quiet $name]
      } else {
        set net ""
      }
      set loads 1
      if { $net ni {"" NULL} } {
        set loads [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] }]
      } elseif { $pin ne "" } {
        set loads 0
      }
      if { $loads == 0 } {
        dict incr counts unloaded
        continue
      }
    }
    dict incr counts $level,$section
  }

  # Keep the annotation report beside the paths
  set channel [open $reports/parasitic_annotation.rpt w]
  puts $channel $text
  close $channel
  puts "own_flat_time: annotation [dict get $counts top,none] [dict get $counts top,part]\
    [dict get $counts partition,none] [dict get $counts partition,part] [dict get $counts unloaded]"

  # Report setup and hold, with the worst endpoint of each
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
      > $reports/${check}_paths.rpt
    sta::redirect_string_begin
    report_worst_slack -$delay -digits 4
    report_tns -$delay -digits 4
    set text [sta::redirect_string_end]
    if { ![regexp "worst slack $delay (\[-0-9.eE\]+)" $text -> worst] || ![regexp "tns $delay (\[-0-9.eE\]+)" $text -> tns] } {
      error "unreadable $check slack report: $text"
    }
    set endpoint none
    set least ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if { $least eq "" || $slack < $least } {
        set least $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts "own_flat_time: $check $worst $tns [string map {" " _} $endpoint]"
  }

  # Report the SRAM read paths on their own
  # The macro has only a typical Liberty view, so these slacks are estimates.
  # Read the path's figures before the report, which frees the path objects.
  set read_pins {}
  foreach sram [get_cells -hierarchical * -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
      if { [regexp {/dout1\[[0-9]+\]$} [get_full_name $pin]] } {
        lappend read_pins $pin
      }
    }
  }
  if { $mode eq "func" && [llength $read_pins] != 4 * 32 } {
    error "found [llength $read_pins] SRAM dout1 pins, not [expr { 4 * 32 }]"
  }
  foreach {check delay} {setup max hold min} {
    if { ![llength $read_pins] } {
      break
    }
    set paths [find_timing_paths -path_delay $delay -through $read_pins -group_path_count 1 -sort_by_slack]
    if { ![llength $paths] } {
      if { $mode eq "func" } {
        error "no timed $check path from an SRAM dout1 pin"
      }
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $delay -through $read_pins -fields {slew capacitance fanout} -digits 3 \
      > $reports/sram_read_${check}.rpt
    puts "own_flat_time: sram_read $check $slack [string map {" " _} $endpoint]"
  }

  if { ![info exists ::env(OWN_CLOCK_REPORT)] } {
    return
  }

  # List the clock arrival at every flip-flop and SRAM clock pin of each clock
  set rows {}
  set summaries {}
  set srams [get_cells -hierarchical * -filter "ref_name == $sram_master"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
    set sinks [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set sinks [get_full_name $pin] [list [get_property $pin arrival_max_rise] flop]
    }
    foreach sram $srams {
      foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if { ![regexp {/clk[0-9]$} [get_full_name $pin]] } {
          continue
        }
        if { $clock_name ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] } {
          continue
        }
        dict set sinks [get_full_name $pin] [list [get_property $pin arrival_max_rise] sram]
      }
    }
    if { ![dict size $sinks] } {
      error "clock $clock_name reaches no flip-flop or SRAM"
    }
    set earliest ""
    set latest ""
    dict for {name entry} $sinks {
      set insertion [expr { [lindex $entry 0] - $source }]
      if { $earliest eq "" || $insertion < [lindex $earliest 1] } {
        set earliest [list $name $insertion]
      }
      if { $latest eq "" || $insertion > [lindex $latest 1] } {
        set latest [list $name $insertion]
      }
      lappend rows [list $clock_name $name [lindex $entry 1] [lindex $entry 0] $insertion]
    }
    set skew [expr { [lindex $latest 1] - [lindex $earliest 1] }]
    lappend summaries [format "summary: clock %s corner %s sinks %d insertion %.4f earliest %.4f skew %.4f latest_pin %s earliest_pin %s" \
      $clock_name $corner [dict size $sinks] [lindex $latest 1] [lindex $earliest 1] $skew \
      [string map {" " _} [lindex $latest 0]] [string map {" " _} [lindex $earliest 0]]]
    dict set minimum $clock_name [lindex $earliest 1]
  }

  # Write the report, pins by clock and arrival, each with its skew to the earliest pin
  set report_file $::env(OWN_CLOCK_REPORT)
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "Flat clock report, $top_level with its partitions as netlists, corner $corner ([dict get $::corner_names $corner]), mode $mode"
  puts $channel "Arrival and insertion count from the clock's ideal edge at its port, late, with 5% derate."
  puts $channel ""
  puts $channel [format "%-10s %-5s %10s %12s %8s  %s" clock kind arrival_ns insertion_ns skew_ns pin]
  foreach row [lsort -index 0 [lsort -real -index 4 $rows]] {
    lassign $row clock_name name kind arrival insertion
    puts $channel [format "%-10s %-5s %10.4f %12.4f %8.4f  %s" $clock_name $kind $arrival $insertion \
      [expr { $insertion - [dict get $minimum $clock_name] }] $name]
  }
  puts $channel ""
  foreach line $summaries {
    puts $channel $line
    puts "own_flat_time: $line"
  }
  close $channel
}

proc run_checks { } {
  global top_level partition_master sram_master modes insertion_limit_ns skew_limit_ns

  set work [setting OWN_WORK_DIR build/own_checks/flat]
  set handoff [setting OWN_HANDOFF_DIR build/handoff]
  file mkdir $work

  # Find both databases before any work
  set trial [expr { [setting OWN_TOP_SPEF ""] eq "none" }]
  foreach level [list $top_level $partition_master] kind {TOP PARTITION} {
    if { $level eq $top_level && $trial } {
      continue
    }
    set databases($level) [setting OWN_${kind}_DATABASE ""]
    if { $databases($level) eq "" } {
      set databases($level) [level_database $level]
    }
    require_file $databases($level)
  }

  # Write each level's netlist and parasitics at both corners
  foreach level [list $partition_master $top_level] kind {PARTITION TOP} {
    set netlist_setting OWN_${kind}_NETLIST
    if { $level eq $top_level && $trial } {
      set netlist($level) [require_file [setting $netlist_setting ""]]
      set spef($level,slow) none
      set spef($level,fast) none
      report_item parasitics/$level 0 "the top is timed without wire parasitics, for a trial of this script"
      continue
    }
    set database $databases($level)
    puts "own_flat_timing: $level from $database"
    set netlist($level) [setting $netlist_setting ""]
    set flow_netlist [file rootname $database].v
    if { $netlist($level) eq "" && [file tail $database] eq "6_final.odb" && [file exists $flow_netlist] } {
      set netlist($level) $flow_netlist
    }

    # Take given parasitics in place of an extraction
    # Such a run fails its parasitics items, since sign-off needs a fresh extraction.
    set given [setting OWN_${kind}_SPEF_DIR ""]
    if { $given ne "" } {
      if { $netlist($level) eq "" } {
        error "the $level parasitics in $given need its netlist in $netlist_setting"
      }
      foreach corner {slow fast} {
        set spef($level,$corner) [require_file $given/${level}_$corner.spef]
        report_item parasitics/$level/$corner 0 "given in $given, not extracted by this run"
      }
      continue
    }

    foreach corner {slow fast} {
      set libraries {}
      if { $level eq $top_level } {
        set libraries [list build/$top_level/macros/$sram_master.lib [setting OWN_PARTITION_VIEWS \
          build/$partition_master/views]/${partition_master}_[dict get $::corner_names $corner].lib]
      }
      set spef($level,$corner) $work/${level}_$corner.spef
      set settings [list OWN_DATABASE $database OWN_CORNER $corner OWN_SPEF $spef($level,$corner) \
        OWN_LIBRARIES $libraries]
      if { $netlist($level) eq "" } {
        set netlist($level) $work/$level.v
        lappend settings OWN_NETLIST $netlist($level)
      } elseif { [info exists ::env(OWN_NETLIST)] } {
        unset ::env(OWN_NETLIST)
      }
      puts "own_flat_timing: writing $level parasitics at the $corner corner"
      set lines [child_session openroad prepare $work/prepare_${level}_$corner.log $settings]
      if { [info exists ::env(OWN_NETLIST)] } {
        unset ::env(OWN_NETLIST)
      }
      set extracted [expr { [lsearch -glob $lines "own_flat_prepare: parasitics extracted*"] >= 0 }]
      report_item parasitics/$level/$corner $extracted \
        "[expr { $extracted ? {extracted from the routed wires} : {estimated, so no figure below is signed off} }] ($database)"
    }
  }

  # Time every mode at both corners, one session each
  foreach mode $modes {
    foreach corner {slow fast} {
      set report_dir $work/${mode}_$corner
      set settings [list OWN_MODE $mode OWN_CORNER $corner OWN_REPORT_DIR $report_dir \
        OWN_TOP_NETLIST $netlist($top_level) OWN_PARTITION_NETLIST $netlist($partition_master) \
        OWN_TOP_SPEF $spef($top_level,$corner) OWN_PARTITION_SPEF $spef($partition_master,$corner)]
      if { $mode eq "func" } {
        lappend settings OWN_CLOCK_REPORT $handoff/flat_clock_$corner.rpt
      } elseif { [info exists ::env(OWN_CLOCK_REPORT)] } {
        unset ::env(OWN_CLOCK_REPORT)
      }
      puts "own_flat_timing: timing $mode at the $corner corner, reports in $report_dir"
      set lines [child_session sta time $work/time_${mode}_$corner.log $settings]
      if { [info exists ::env(OWN_CLOCK_REPORT)] } {
        unset ::env(OWN_CLOCK_REPORT)
      }

      # Judge the session's figures
      set annotation [lsearch -inline -glob $lines "own_flat_time: annotation *"]
      if { ![regexp {^own_flat_time: annotation ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+)$} $annotation -> \
        top_none top_part partition_none partition_part unloaded] } {
        error "no annotation figure in $work/time_${mode}_$corner.log"
      }
      foreach level [list $top_level $partition_master] none [list $top_none $partition_none] part [list $top_part $partition_part] {
        report_item annotation/$level/$mode/$corner [expr { $none + $part == 0 }] \
          "$none loaded nets without parasitics and $part with only part of them (none allowed)"
      }
      puts "own_flat_timing: $unloaded drivers without a load carry no parasitics, as expected"
      foreach check {setup hold} {
        set line [lsearch -inline -glob $lines "own_flat_time: $check *"]
        if { ![regexp "^own_flat_time: $check (\\S+) (\\S+) (\\S+)$" $line -> worst tns endpoint] } {
          error "no $check figure in $work/time_${mode}_$corner.log"
        }
        report_item $check/$mode/$corner [expr { $worst >= 0 }] \
          [format "worst slack %.3f ns (at least 0), total negative %.3f ns, at %s" $worst $tns $endpoint]
      }
      if { $mode ne "func" } {
        continue
      }
      foreach check {setup hold} {
        set line [lsearch -inline -glob $lines "own_flat_time: sram_read $check *"]
        if { ![regexp "^own_flat_time: sram_read $check (\\S+) (\\S+)$" $line -> worst endpoint] } {
          error "no SRAM read $check figure in $work/time_${mode}_$corner.log"
        }
        report_item sram_read_$check/$mode/$corner [expr { $worst >= 0 }] \
          [format "estimate on the typical-only SRAM view: worst slack %.3f ns (at least 0) from dout1, at %s" $worst $endpoint]
      }
      set summaries [lsearch -all -inline -glob $lines "own_flat_time: summary: *"]
      if { ![llength $summaries] } {
        error "no clock summary in $work/time_${mode}_$corner.log"
      }
      foreach line $summaries {
        if { ![regexp {clock (\S+) corner \S+ sinks ([0-9]+) insertion (\S+) earliest (\S+) skew (\S+) latest_pin (\S+) earliest_pin (\S+)$} \
          $line -> clock sinks insertion earliest skew latest_pin earliest_pin] } {
          error "unreadable clock summary: $line"
        }
        report_item flat_insertion/$clock/$corner [expr { $insertion <= $insertion_limit_ns }] \
          [format "%.3f ns (at most %.1f ns) at %s, %d flip-flop and SRAM clock pins, in %s" \
            $insertion $insertion_limit_ns $latest_pin $sinks $handoff/flat_clock_$corner.rpt]
        report_item flat_skew/$clock/$corner [expr { $skew <= $skew_limit_ns }] \
          [format "%.3f ns (at most %.1f ns), earliest %.3f ns at %s" $skew $skew_limit_ns $earliest $earliest_pin]
      }
    }
  }
}

# Dispatch a child session by its role
set role [setting OWN_FLAT_ROLE ""]
if { $role ne "" } {
  if { [catch { ${role}_session } message] } {
    puts "own_flat_$role: ERROR $message"
    exit 1
  }
  exit 0
}

# Run every check; one that cannot run fails
if { [catch run_checks message] } {
  report_item "could not run" 0 $message
}
if { $failures || !$checked } {
  puts "own_flat_timing: $failures of $checked items failed"
  exit 1
}
puts "own_flat_timing: all $checked items passed"
exit 0
