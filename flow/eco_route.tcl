# The ECO's edits on the routed database as detailed routing left it. Threshold swaps in place keep
# every wire. Delay cells for hold (5_3_eco_hold.txt) and repeaters for slew (5_3_eco_repeaters.txt)
# are put in again in the order that the ECO put them in, placed with every other cell locked, and
# their nets, with those of any other edit that moved a pin, are routed again incrementally, the
# router keeping every other net's wires; antenna repair follows until clean.
set database $::env(FLOW_BUILD)/5_2_route.odb
source flow/load.tcl
source flow/eco_route_procs.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

set rerouted [dict create]
set changes [open $::env(FLOW_BUILD)/5_3_eco_changes.txt]
while {[gets $changes line] >= 0} {
  lassign $line name master x y orient
  set inst [$block findInst $name]
  set old_master [[$inst getMaster] getName]
  set same_place [expr {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient}]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  # a threshold twin in the same place keeps every pin where it was, and its nets keep their wires
  regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_cell
  regsub {_ASAP7_75t_[A-Z]+$} $master {} new_cell
  if {$same_place && $old_cell eq $new_cell} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
close $changes

# delay cells for hold: buffer, cell, load instance and pin, the new net, and the place in DBU
set added {}
set hold [open $::env(FLOW_BUILD)/5_3_eco_hold.txt]
while {[gets $hold line] >= 0} {
  lassign [split $line \t] buffer cell load_name load_term net_name x y
  set master [[ord::get_db] findMaster $cell]
  set load [$block findInst $load_name]
  if {$master eq "NULL" || $load eq "NULL" || [$block findInst $buffer] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    puts "ECO: hold line does not fit the database: $line"
    exit 1
  }
  set iterm [$load findITerm $load_term]
  set old_net [$iterm getNet]
  set inst [odb::dbInst_create $block $master $buffer]
  set new_net [odb::dbNet_create $block $net_name]
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set rerouted [$old_net getName] 1
  dict set rerouted $net_name 1
}
close $hold

# repeaters for slew: repeater, cell, the new net, the place in DBU, then each load's instance and pin
set repeaters [open $::env(FLOW_BUILD)/5_3_eco_repeaters.txt]
while {[gets $repeaters line] >= 0} {
  set loads [lassign [split $line \t] repeater cell net_name x y]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || [$block findInst $repeater] ne "NULL" || [$block findNet $net_name] ne "NULL" || [llength $loads] < 2} {
    puts "ECO: repeater line does not fit the database: $line"
    exit 1
  }
  set old_net ""
  set iterms {}
  foreach {load_name load_term} $loads {
    set load [$block findInst $load_name]
    set iterm [expr {$load eq "NULL" ? "NULL" : [$load findITerm $load_term]}]
    if {$iterm eq "NULL" || ($old_net ne "" && [$iterm getNet] ne $old_net)} {
      puts "ECO: repeater line does not fit the database: $line"
      exit 1
    }
    set old_net [$iterm getNet]
    lappend iterms $iterm
  }
  set inst [odb::dbInst_create $block $master $repeater]
  set new_net [odb::dbNet_create $block $net_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set rerouted [$old_net getName] 1
  dict set rerouted $net_name 1
}
close $repeaters
global_connect

# the new cells are legalized with every other cell locked, which keeps them where they were
if {[llength $added] > 0} {
  set unlocked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
check_placement -verbose
puts "ECO: [llength $added] cells added, [dict size $rerouted] nets to route again"
if {[dict size $rerouted] == 0} {
  # no edits but swaps in place: the routed database passes on as it is
  write_db $::env(FLOW_BUILD)/5_4_eco_route.odb
  exit 0
}

foreach name [eco_prefreed_nets] {
  dict set rerouted $name 1
}
set routed [eco_global_route $block [dict keys $rerouted] $::env(FLOW_BUILD)/reports/5_4_eco_congestion.rpt]
puts "ECO: $routed nets routed again"
set route_args [list -output_drc $::env(FLOW_BUILD)/reports/5_4_eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
eco_detailed_route $block $route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  eco_detailed_route $block $route_args
  incr round
}
check_antennas -report_file $::env(FLOW_BUILD)/reports/5_4_eco_antennas.rpt

report_design_area
write_db $::env(FLOW_BUILD)/5_4_eco_route.odb
