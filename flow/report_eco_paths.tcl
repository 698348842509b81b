# Setup slack at the slow corner where the ECOs land: the G-stage depth gate and the fill select of each lane
set database $::env(REPORT_DB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

foreach lane {0 1} {
  foreach {label pattern} {depth_gate {gate_depth* gate_confidence* b_insert b_replace} fill_select {b_temporal}} {
    set ends {}
    foreach p $pattern {
      foreach c [get_cells -quiet "lanes\\\[$lane\\\].update.$p"] { lappend ends $c }
    }
    set paths [find_timing_paths -path_delay max -to [get_pins -of_objects $ends -filter "name == D"] -group_path_count 1 -from [get_clocks clk]]
    foreach path $paths {
      puts [format "lane %d %-11s slack %.1f ps to %s from %s" $lane $label [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}
