# Functional ECO: timing on extracted parasitics, threshold swaps of the patch's own cells where setup
# misses its margin, and delay cells where hold does. Both go to lists that the final session applies.
set layout $::env(ECO_LAYOUT)
set database $layout/6_1_route.odb
source flow/load.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $layout/1_synth.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc summary {title} {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

estimate_parasitics -placement
extract_routed $layout/reports/6_2_routed.spef
summary "after the patch, extracted"

# the patch's cells
set added [dict create]
set changes [open $layout/6_0_patch_changes.txt]
while {[gets $changes line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "added"} {
    dict set added [lindex $fields 1] 1
  }
}
close $changes

proc slvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} { return "" }
  }
  return $twin
}

# Setup: each cell of the patch on a path below the margin takes its SLVT twin, round by round. The
# twin's LEF differs in the implant layers alone, so no wire moves.
set margin [expr {$::env(SETUP_MARGIN_PS)}]
set swaps {}
for {set round 0} {$round < 10} {incr round} {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      # a port's pin gives the cells on its net
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![dict exists $added $name]} continue
      set twin [slvt_twin $cell]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      lappend swaps [list $name $twin]
      incr swapped
    }
  }
  puts "ECO: round $round, $swapped cells of the patch swapped"
  if {$swapped == 0} break
}

set out [open $layout/6_2_swaps.txt w]
foreach swap $swaps {
  puts $out [join $swap \t]
}
close $out
summary "after [llength $swaps] swaps"

# Hold: the patch's cones and flops had no hold repair, so an endpoint under the margin takes a delay
# cell here, which the final session puts in and routes.
source flow/eco_hold.tcl
set mended [eco_choose_hold_cells $layout/6_2_hold.txt $::env(ECO_PREFIX)_hold]
eco_check_hold $mended
