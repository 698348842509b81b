# Incremental routing on a routed database, shared by the base's ECO stage (flow/eco_route.tcl) and
# the revisions' patches (flow/eco_finish_route.tcl)

# The global router reroutes a net when its pins differ from those that it read at the start of the
# incremental window, and an earlier session changed them. So each net of the list drops its wires,
# and one of its pins is taken off while the router reads the design and put back inside the window.
proc eco_global_route {block names congestion_report} {
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      lappend held $iterm $net
    }
  }
  global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  return [expr {[llength $held] / 2}]
}

# Detailed routing in steps. The router's own schedule starts with three passes that rip up every net
# of every window, which on this database reroutes the whole block and stopped each time on DRT-1231
# (a pin without an access point in its window) at pins that the patch did not touch, three times in
# 40-minute attempts. Here one incremental pass routes the nets without wires along their guides, and
# passes that rip up only around violations follow, with the window offsets of the router's own
# schedule, until none are left.
proc eco_route_steps {route_args} {
  detailed_route -single_step_dr {*}$route_args
  drt::step_dr 7 0 8 16 32 32 0.95 3 1
  set offsets {0 -2 -5 -6}
  for {set pass 0} {$pass < 40 && [detailed_route_num_drvs] > 0} {incr pass} {
    drt::step_dr 7 [lindex $offsets [expr {$pass % 4}]] 8 16 32 32 0.95 0 0
    puts "ECO: detailed routing pass $pass, [detailed_route_num_drvs] violations"
  }
  set left [detailed_route_num_drvs]
  drt::step_end
  if {$left > 0} {
    error "ECO: detailed routing left $left violations"
  }
}

# Nets that an earlier try named in a DRT-1231 stop (flow/eco_route_retry.sh), to be routed again
proc eco_prefreed_nets {} {
  if {![info exists ::env(ECO_PREFREE)] || ![file exists $::env(ECO_PREFREE)]} {
    return {}
  }
  set list [open $::env(ECO_PREFREE)]
  set names [split [string trim [read $list]] \n]
  close $list
  return $names
}

# A DRT-1231 stop lists the named pins' nets for the next try and exits with 3. The session never goes
# on after one: the stopped pass has left its partial wires, and in run R9 three tries in one session
# piled up 595 violations that no repair pass could remove.
proc eco_detailed_route {block route_args} {
  set out ""
  if {![catch {tee -variable out [list eco_route_steps $route_args]} err]} {
    return
  }
  if {![string match *DRT-1231* $err] || ![info exists ::env(ECO_PREFREE)]} {
    error "ECO: detailed routing stopped: $err"
  }
  set names {}
  foreach {- pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $out] {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: DRT-1231 names $pin, whose instance is not in the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "ECO: DRT-1231 names $pin, which has no net"
    }
    if {[$net getName] in [eco_prefreed_nets]} {
      error "ECO: DRT-1231 again on $pin, whose net [$net getName] was routed again already"
    }
    puts "ECO: DRT-1231 on $pin, net [$net getName] to be routed again from the start"
    lappend names [$net getName]
  }
  if {[llength $names] == 0} {
    error "ECO: DRT-1231 without a pin to name: $err"
  }
  set list [open $::env(ECO_PREFREE) a]
  puts $list [join $names \n]
  close $list
  exit 3
}

# Detailed routing, then antenna repair until clean; each repair needs another pass of the router.
proc eco_route_with_antennas {block drc_report antenna_report} {
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  eco_detailed_route $block $route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    eco_detailed_route $block $route_args
    incr round
  }
  check_antennas -report_file $antenna_report
}
