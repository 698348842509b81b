# Clock trees: a placed trunk from the clk pin to the core centre, a balanced tree below it, a small
# ring_clk tree, then a buffer for each bank clock pin, fed from the register tree
set database $::env(FLOW_BUILD)/3_place_detailed.odb
source flow/load.tcl
read_sdc $::env(FLOW_BUILD)/1_synth.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um. The trees are routed on M4 and above, where M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# bank clock pins leave the clock net while the trees are built
set clock_net [$block findNet clk]
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(BANK_MACRO)} {
    lappend bank_pins $iterm
  }
}
foreach iterm $bank_pins {
  $iterm disconnect
}
puts "bank clock pins off the tree: [llength $bank_pins]"

# trunk: evenly spaced buffers straight up from the south pin to the core centre
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}]
set trunk_bottom [expr {[$core yMin] / double($dbu)}]
set trunk_top [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_buffers $::env(CLOCK_TRUNK_BUFFERS)
set trunk_net clk
for {set i 0} {$i < $trunk_buffers} {incr i} {
  set y [expr {$trunk_bottom + ($trunk_top - $trunk_bottom) * $i / double($trunk_buffers - 1)}]
  insert_buffer -net $trunk_net -buffer_cell $::env(CLOCK_TRUNK_CELL) -location [list $trunk_x $y] \
    -buffer_name clk_trunk_$i -net_name clk_trunk_$i
  # insert_buffer appends a number to the names that it is given; the net above now has one load
  set buffer [[lindex [[$block findNet $trunk_net] getITerms] 0] getInst]
  set trunk_net [[[$buffer findITerm Y] getNet] getName]
  puts [format "trunk buffer %d at (%.2f, %.2f) um" $i $trunk_x $y]
}
# supply pins first: global connections skip cells that are marked dont_touch
global_connect
foreach inst [get_cells clk_trunk_*] {
  set_dont_touch $inst
}
puts "trunk end net $trunk_net"

# Below the trunk, every register net and every clock gate's output gets its own tree.
set tree_nets [list $trunk_net ring_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "tree nets: [llength $tree_nets]"

# The names go in as plain text: list quoting would double the escapes of bus indices.
# No dummy loads: on this design they added about 1,100 cells and left the registers' arrival spread
# as it was (mean 297 ps, 99th percentile 321 ps at SS with them; 295 and 320 ps without).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $::env(CLOCK_TREE_CELLS) -root_buf $::env(CLOCK_ROOT_CELL) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The tree builder can leave a register on a net of its upper levels, far from that net's driver. In
# run R9 one flop sat 49 um from a BUFx12 that drove nine buffers, and its clock slew at TT was 74 ps
# against 60. Such a register moves to the nearest leaf net of its own tree.
set stray_limit [expr {10 * $dbu}]
set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaf_nets $tree [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.*)$} [$net getName] -> tree]} continue
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr buffers
    }
  }
  if {$driver eq "" || $buffers == 0 || ![dict exists $leaf_nets $tree]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $stray_limit} continue
    set best ""
    foreach leaf [dict get $leaf_nets $tree] {
      lassign $leaf leaf_net leaf_x leaf_y
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $leaf_distance < $best_distance} {
        set best $leaf_net
        set best_distance $leaf_distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "stray register %s: %.1f um from the driver of %s, now %.1f um on %s" [[$iterm getInst] getName] \
      [expr {$distance / double($dbu)}] [$net getName] [expr {$best_distance / double($dbu)}] [$best getName]]
  }
}

# each bank hangs on the nearest leaf net of the ungated register tree
set leaf_drivers {}
set visit [list [$block findNet $trunk_net]]
while {[llength $visit]} {
  set net [lindex $visit 0]
  set visit [lrange $visit 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match clk_trunk_* [$inst getName]]} continue
    # the tree's dummy loads drive nothing
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set register_loads 0
    foreach load [$out getITerms] {
      if {[$load isClocked]} {
        incr register_loads
      }
    }
    if {$register_loads > 0} {
      lappend leaf_drivers $inst
    } else {
      lappend visit $out
    }
  }
}
puts "leaf buffers of the register tree: [llength $leaf_drivers]"

# Each bank clock pin gets a buffer of its own beside it, fed from the net that feeds the nearest leaf
# buffer, so that it sits at the leaves' level without loading a leaf: hung on a leaf, a bank's two
# 25 fF pins slowed that leaf's registers and its clock edges.
set bank_cell [[ord::get_db] findMaster $::env(CLOCK_BANK_CELL)]
set bank_buffers 0
foreach iterm $bank_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $leaf_drivers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed_net [[$best findITerm A] getNet]
  set name clk_bank_$bank_buffers
  incr bank_buffers
  set buffer [odb::dbInst_create $block $bank_cell ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # just outside the bank's edge that holds the pin, in its channel; legalized below
  set bank_box [[$iterm getInst] getBBox]
  if {$pin_x - [$bank_box xMin] < [$bank_box xMax] - $pin_x} {
    set buffer_x [expr {[$bank_box xMin] - [$bank_cell getWidth] - $dbu}]
  } else {
    set buffer_x [expr {[$bank_box xMax] + $dbu}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed from %s, %.1f um from the nearest leaf" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$feed_net getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# legal rows for the new buffers, then the constraints again with port budgets on the built tree
detailed_placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_BUILD)/1_synth.sdc
estimate_parasitics -placement

# The tree builder balances the gated branches only coarsely. Their clock gates sit on a separate gate
# tree, the small branches arrive early and the large ones late, and the ungated registers (the port
# registers among them) land well before the mean. Every branch is brought up to the mean of the late
# gated branches by delay cells: in front of the ungated tree's root, and in front of each early clock
# gate. Latencies are those of the slow corner.
set register_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set register_latency [string map {\\ ""} [get_full_name $pin]] [lindex [dict values $corners] 0]
}

proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend sinks {*}[branch_sinks [$out getNet]]
    } elseif {[$iterm isClocked]} {
      lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc mean_latency {pins} {
  global register_latency
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $register_latency $pin]} {
      set total [expr {$total + [dict get $register_latency $pin]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc add_delay {inst pin cells} {
  global block dbu
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $cells} {incr i} {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins "[$inst getName]/$pin"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_delay
  }
}

set ungated_sinks [branch_sinks [$block findNet $trunk_net]]
set ungated_latency [mean_latency $ungated_sinks]
set gates {}
set late_total 0.0
set late_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
  set latency [mean_latency $sinks]
  if {$latency eq ""} continue
  lappend gates $inst $latency
  if {$latency > $ungated_latency} {
    set late_total [expr {$late_total + $latency * [llength $sinks]}]
    incr late_count [llength $sinks]
  }
}
set target [expr {$late_count ? $late_total / $late_count : $ungated_latency}]
set delay_step [expr {$::env(CLOCK_DELAY_STEP_PS) * 1e-12}]

set root [[[$block findNet ${trunk_net}_regs] getFirstOutput] getInst]
set cells [expr {max(0, int(($target - $ungated_latency) / $delay_step + 0.5))}]
puts [format "ungated registers: mean %.1f ps, target %.1f ps, %d delay cells" [expr {$ungated_latency * 1e12}] [expr {$target * 1e12}] $cells]
add_delay $root A $cells
foreach {inst latency} $gates {
  set cells [expr {max(0, int(($target - $latency) / $delay_step + 0.5))}]
  puts [format "%s: mean %.1f ps, %d delay cells" [$inst getName] [expr {$latency * 1e12}] $cells]
  add_delay $inst CLK $cells
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FLOW_BUILD)/4_1_cts.odb
