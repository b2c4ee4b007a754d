# Routing violations and fresh routes of their nets

# Give the count of violations in a route's report, and the signal nets
# that they name
proc route_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 62 "detailed routing wrote no violation report $report"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets $name 1
    }
  }
  return [list [regexp -all -line {^violation type} $text] [dict keys $nets]]
}

# Route the nets of the last violations again from their guides, twice at
# most, and give the count of violations left
# The search and repair passes can end on a few shorts or spacings that they
# no longer move, such as a met5 jog of one repair net onto a supply strap
# (runs/r18) or a met4 wire beside an SRAM's blockage (runs/r19). With those
# nets' wires taken up, the router starts them afresh around the finished ones.
proc route_again { report route_args tag } {
  set block [ord::get_db_block]
  lassign [route_violations $report] violations violating_nets
  for { set retry 1 } { $retry <= 2 && $violations > 0 && [llength $violating_nets] } { incr retry } {
    foreach name $violating_nets {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    puts "$tag left $violations routing violations, [llength $violating_nets] nets routed again"
    file copy -force $report [file rootname $report]_try$retry.rpt
    route_with_access $report $route_args $tag
    lassign [route_violations $report] violations violating_nets
  }
  return $violations
}

# Run detailed_route. Where it stops on a pin with no access point, note the
# pin and end the session with status 75, so that the stage runs again and
# the new session takes up the wires of that pin's net before routing.
# After an antenna round's diodes, the first pass stopped with DRT-1231 on a
# reset pin of a routed net that the round had not touched (runs/r19). With
# that net's wires taken up in a new session, the route converged with no
# violation. Routed again in the same session, it stood at about 1,600
# violations after six passes.
proc route_with_access { report route_args tag } {
  set block [ord::get_db_block]
  set pins_file [file rootname $report]_access.txt

  # Take up the wires of the nets that earlier sessions stopped on
  if { [file exists $pins_file] && ![info exists ::access_nets_unrouted] } {
    set ::access_nets_unrouted 1
    set channel [open $pins_file r]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      puts "$tag: net [$net getName] of $pin routed again from its guides"
    }
  }

  file delete $report
  set messages [file rootname $report]_messages.log
  utl::teeFileBegin $messages
  set failed [catch { detailed_route -output_drc $report {*}$route_args } message]
  utl::teeFileEnd
  if { !$failed } {
    return
  }

  # Note the pins without access point for the next session
  set channel [open $messages r]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { [llength $pins] == 0 } {
    error $message
  }
  set channel [open $pins_file a]
  foreach {match pin} $pins {
    puts $channel $pin
  }
  close $channel
  puts "$tag: detailed_route stopped on pins without access point, [expr { [llength $pins] / 2 }] listed in $pins_file"
  exit 75
}
