# ECO on the routed database: setup and slew repair by threshold swaps on extracted parasitics at SS and
# FF. The edits go to a file, which a second session applies to the routed database as it was.
set database $::env(FLOW_BUILD)/5_2_route.odb
source flow/load.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_BUILD)/1_synth.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc summary {title} {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
}

# The placement estimate comes first, so that the repairs estimate each net that they change; the
# extracted parasitics then replace it on every routed net.
estimate_parasitics -placement
extract_routed $::env(FLOW_BUILD)/5_3_eco_routed.spef
summary "routed, extracted"

# what each cell was before the edits, and what each net connected
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
}

# The edits are threshold swaps only: a cell becomes its SLVT twin, whose LEF differs from the LVT
# cell's in the implant layers alone, so that every pin, wire and via stays as detailed routing left
# it and no net is routed again. (Sizing moved pins, and the detailed router's ECO passes then stopped
# on DRT-1231 at pins of untouched nets, one after another.)
# Cells that drive a clock net keep their threshold, so that the trees' balance stands.
proc slvt_twin {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} { return "" }
  }
  return $twin
}

# Setup: every LVT cell on a path below the margin takes its twin, round by round, worst paths first,
# up to ECO_SETUP_ITERATIONS cells. Each round first reads the names of the paths' cells, in path order
# and each once, and only then swaps: a swap updates the timing graph, which frees the path ends that
# find_timing_paths returned, so that no pin or path handle is read after the round's first swap.
set margin [expr {$::env(SETUP_MARGIN_PS)}]
set swapped_setup 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {$ends eq {}} break
  set path_count [llength $ends]
  set names {}
  set seen [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      # a path from or to a port: the port's pin has no cell of its own (get_cells gives two objects)
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      if {[llength $cell] != 1} {
        puts "ECO: pin [get_full_name $pin] of a path below the margin belongs to [llength $cell] cells: $cell"
        exit 1
      }
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend names $name
    }
  }
  unset ends
  set swapped 0
  foreach name $names {
    if {$swapped_setup + $swapped >= $::env(ECO_SETUP_ITERATIONS)} break
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || [sta::sta_to_db_inst $cell] eq "NULL"} {
      puts "ECO: cell $name of a path below the margin is not an instance of the database"
      exit 1
    }
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue
    replace_cell $cell $twin
    incr swapped
  }
  puts [format "ECO: round %d, %d paths below %.1f ps, %d cells swapped" $round $path_count $margin $swapped]
  incr swapped_setup $swapped
  if {$swapped == 0} break
}

# Slew: the driver of each pin over its limit takes its twin.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - pin]} {
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}
set slew_drivers {}
foreach pin_name [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "ECO: slew at $pin_name, net [get_name $net] has [llength $drivers] cell drivers; left"
    continue
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if {[get_name $cell] in $slew_drivers} continue
  lappend slew_drivers [get_name $cell]
  set twin [slvt_twin $cell]
  if {$twin eq ""} {
    puts "ECO: slew at $pin_name, driver [get_name $cell] ([get_property $cell ref_name]) has no LVT-to-SLVT twin; left"
    continue
  }
  puts "ECO: slew at $pin_name, driver [get_name $cell] [get_property $cell ref_name] -> $twin"
  replace_cell $cell $twin
}
puts "ECO: [llength [slew_violators]] pins over their slew limit after the swaps"

# the edits: each new master and place; swaps change no net's pins
set changes [open $::env(FLOW_BUILD)/5_3_eco_changes.txt w]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "ECO: new cell $name"
    exit 1
  }
  lassign [$inst getLocation] x y
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [list $x $y]]} continue
  puts $changes [list $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
  incr changed_cells
}
close $changes
foreach net [$block getNets] {
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [$net getITermCount] + [$net getBTermCount]} {
    puts "ECO: net [$net getName] changed its pins"
    exit 1
  }
}
puts "ECO: $changed_cells cells swapped"

# the swapped cells' nets on their placement estimate
summary "after the swaps, unchanged nets extracted"

# Slew left after the swaps is wire: the load is far from its driver along the net, and a faster
# driver does not shorten the wire. A repeater halfway between the driver and the net's failing loads
# takes every load at least as far from the driver as itself, so each of the two nets has about half
# the wire. The routing session puts the repeater in (5_3_eco_repeaters.txt), as it does the hold
# cells, since a new net cannot be timed here; sign-off times the result. The
# timing is brought up to date first: a pin's slack read straight after the swaps came out thousands
# of picoseconds off, and so did every report after it. A moved load needs setup to
# spare for the repeater's delay (about 25 ps at SS for a BUFx4 on half the wire; 40 ps is kept).
set repeater_cell BUFx4_ASAP7_75t_L
set repeater_delay_ps 40.0
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc db_iterm {pin_name} {
  set cut [string last / $pin_name]
  set sta_inst [sta::find_instance [string range $pin_name 0 [expr {$cut - 1}]]]
  if {$sta_inst eq "NULL"} { return "NULL" }
  return [[sta::sta_to_db_inst $sta_inst] findITerm [string range $pin_name [expr {$cut + 1}] end]]
}
set failing [dict create]
foreach pin_name [slew_violators] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    puts "ECO: slew at $pin_name, not a cell pin; no repeater"
    exit 1
  }
  set iterm [db_iterm $pin_name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    puts "ECO: slew at $pin_name, not a load pin of the database; no repeater"
    exit 1
  }
  dict lappend failing [[$iterm getNet] getName] $iterm
}
set repeater_file [open $::env(FLOW_BUILD)/5_3_eco_repeaters.txt.new w]
set repeaters 0
foreach {net_name loads} $failing {
  set net [$block findNet $net_name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1 || [$net getBTermCount] != 0} {
    puts "ECO: slew on net $net_name, which has [llength $drivers] cell drivers and [$net getBTermCount] ports; no repeater"
    exit 1
  }
  lassign [pin_place [lindex $drivers 0]] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [pin_place $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set repeater_x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set repeater_y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  set reach [expr {abs($repeater_x - $driver_x) + abs($repeater_y - $driver_y)}]

  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_place $iterm] x y
    if {$iterm in $loads || abs($x - $driver_x) + abs($y - $driver_y) >= $reach} {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set setup [get_property [sta::find_pin $pin_name] slack_max]
      if {$setup < $::env(SETUP_MARGIN_PS) + $repeater_delay_ps} {
        puts [format "ECO: slew on net %s: load %s has %.1f ps of setup, too little for a repeater" $net_name $pin_name $setup]
        exit 1
      }
      lappend moved [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  puts $repeater_file [join [list eco_repeater_$repeaters $repeater_cell eco_repeater_net_$repeaters $repeater_x $repeater_y {*}$moved] \t]
  puts [format "ECO: slew on net %s: %s at (%.3f, %.3f) um takes %d of its loads" $net_name $repeater_cell \
          [expr {$repeater_x / 1000.0}] [expr {$repeater_y / 1000.0}] [expr {[llength $moved] / 2}]]
  incr repeaters
}
close $repeater_file
file rename -force $::env(FLOW_BUILD)/5_3_eco_repeaters.txt.new $::env(FLOW_BUILD)/5_3_eco_repeaters.txt
puts "ECO: $repeaters repeaters for slew"

# Hold: an endpoint that the routed design leaves under the margin takes a delay cell (flow/eco_hold.tcl),
# put in by the routing session.
source flow/eco_hold.tcl
set mended [eco_choose_hold_cells $::env(FLOW_BUILD)/5_3_eco_hold.txt eco_hold]

summary "after the ECO, unchanged nets extracted"
eco_check_hold $mended
