# Hold on a routed database: delay cells chosen on extracted parasitics and put in by a routing session,
# for the base's ECO stage (flow/eco.tcl, flow/eco_route.tcl) and the revisions' (flow/eco_finish_timing.tcl,
# flow/eco_finish.tcl)

# An endpoint that the routed design leaves under ECO_HOLD_MARGIN_PS takes one delay cell in front of
# it, at its pin: the smallest of the kit's HB cells whose delay at FF covers the shortfall to the
# margin and ECO_HOLD_TARGET_PS more. The cell is chosen here and put in by the routing session, since
# OpenROAD's estimator cannot time a new net on a design that read extracted parasitics (EST-0104).
# The delays are those of the kit's LVT Liberty at the smallest slew and load of its tables, at FF for
# hold and at SS for the setup that the endpoint must have to spare; the endpoint's hold is timed again
# by sign-off on the routed result. The timing must be up to date when this runs.
proc eco_choose_hold_cells {path prefix} {
  set hold_cells {HB1xp67_ASAP7_75t_L 9.8 17.5 HB2xp67_ASAP7_75t_L 15.3 27.3 HB3xp67_ASAP7_75t_L 21.5 38.2 HB4xp67_ASAP7_75t_L 28.6 50.3}
  set hold_target [expr {$::env(ECO_HOLD_MARGIN_PS) + $::env(ECO_HOLD_TARGET_PS)}]
  set hold_ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS) -sort_by_slack] {
    lappend hold_ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  if {[llength $hold_ends] > 40} {
    puts "ECO: [expr {[llength $hold_ends] / 2}] endpoints under the hold margin; the stage mends a few, not a repair's worth"
    exit 1
  }

  set hold_file [open $path.new w]
  set mended [dict create]
  set index 0
  foreach {pin_name slack} $hold_ends {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      puts "ECO: hold endpoint $pin_name is not a cell pin"
      exit 1
    }
    set cut [string last / $pin_name]
    set sta_load [sta::find_instance [string range $pin_name 0 [expr {$cut - 1}]]]
    set load [expr {$sta_load eq "NULL" ? "NULL" : [sta::sta_to_db_inst $sta_load]}]
    set load_term [string range $pin_name [expr {$cut + 1}] end]
    if {$load eq "NULL" || [$load findITerm $load_term] eq "NULL"} {
      puts "ECO: hold endpoint $pin_name: no such instance pin in the database"
      exit 1
    }
    set shortfall [expr {$hold_target - $slack}]
    set setup [get_property $pin slack_max]
    set chosen ""
    foreach {cell fast slow} $hold_cells {
      if {$fast >= $shortfall} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq "" || $setup < $slow + $::env(SETUP_MARGIN_PS)} {
      puts [format "ECO: hold %.1f ps at %s needs %.1f ps, with %.1f ps of setup; no delay cell fits" $slack $pin_name $shortfall $setup]
      exit 1
    }
    set box [[$load findITerm $load_term] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $hold_file [join [list ${prefix}_$index $chosen [$load getName] $load_term ${prefix}_net_$index $x $y] \t]
    puts [format "ECO: hold %.1f ps at %s takes %s (about %.1f ps at FF), setup there %.1f ps" $slack $pin_name $chosen $fast $setup]
    dict set mended $pin_name 1
    incr index
  }
  close $hold_file
  file rename -force $path.new $path
  puts "ECO: $index delay cells for hold"
  return $mended
}

# every endpoint under the margin has its delay cell
proc eco_check_hold {mended} {
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN_PS) -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $mended $name]} {
      puts [format "ECO: hold %.1f ps at %s is below the %s ps margin and has no delay cell" [get_property $end slack] $name $::env(ECO_HOLD_MARGIN_PS)]
      exit 1
    }
  }
}

# The delay cells of the list go in: cell, load instance and pin, the new net, and the place in DBU.
# Returns the new instances and the names of the nets to route again.
proc eco_put_hold_cells {block path} {
  set added {}
  set nets {}
  set hold [open $path]
  while {[gets $hold line] >= 0} {
    lassign [split $line \t] buffer cell load_name load_term net_name x y
    set master [[ord::get_db] findMaster $cell]
    set load [$block findInst $load_name]
    if {$master eq "NULL" || $load eq "NULL" || [$block findInst $buffer] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      puts "ECO: hold line does not fit the database: $line"
      exit 1
    }
    set iterm [$load findITerm $load_term]
    lappend nets [[$iterm getNet] getName] $net_name
    lappend added [eco_put_buffer $block $master $buffer $net_name [list $iterm] $x $y]
  }
  close $hold
  return [list $added $nets]
}

# A buffer or delay cell at (x, y) in DBU takes the given load pins of one net onto a new net.
proc eco_put_buffer {block master name net_name iterms x y} {
  set old_net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block $net_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# New cells are legalized with every other cell locked, which keeps them where they were. Where there
# is fill, the fill within 3 um of a new cell's place and a row either side goes first, so that the
# cell finds free sites there; the final step's filler placement closes the gaps. (Taking all the fill
# out and putting it back after the legalizer had read the rows made the filler placement put new
# fill over every piece of the old.) Returns the fill taken out, as name and master.
proc eco_legalize {block added} {
  if {[llength $added] == 0} {
    return {}
  }
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend boxes [list [expr {$x - $reach}] [expr {$y - [$master getHeight]}] \
                        [expr {$x + [$master getWidth] + $reach}] [expr {$y + 2 * [$master getHeight]}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(FILL_CELLS)} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x_min y_min x_max y_max
      if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
        lappend removed [$inst getName] $master
        odb::dbInst_destroy $inst
        break
      }
    }
  }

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
  return $removed
}
