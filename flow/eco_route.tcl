# The ECO's edits on the routed database as detailed routing left it. Threshold swaps in place keep
# every wire. Delay cells for hold (5_3_eco_hold.txt) and repeaters for slew (5_3_eco_repeaters.txt)
# are put in again in the order that the ECO put them in, placed with every other cell locked, and
# their nets, with those of any other edit that moved a pin, are routed again incrementally, the
# router keeping every other net's wires; antenna repair follows until clean.
set database $::env(FLOW_BUILD)/5_2_route.odb
source flow/load.tcl
source flow/eco_route_procs.tcl
source flow/eco_hold.tcl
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

# delay cells for hold
lassign [eco_put_hold_cells $block $::env(FLOW_BUILD)/5_3_eco_hold.txt] added nets
foreach name $nets {
  dict set rerouted $name 1
}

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
  lappend added [eco_put_buffer $block $master $repeater $net_name $iterms $x $y]
  dict set rerouted [$old_net getName] 1
  dict set rerouted $net_name 1
}
close $repeaters
global_connect

eco_legalize $block $added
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
eco_route_with_antennas $block $::env(FLOW_BUILD)/reports/5_4_eco_route_drc.rpt $::env(FLOW_BUILD)/reports/5_4_eco_antennas.rpt

report_design_area
write_db $::env(FLOW_BUILD)/5_4_eco_route.odb
