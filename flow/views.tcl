# Hand-off views of one routed database, a session for each VIEWS_STEP (abstract, corner or mode)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)

# The kit's Liberty of one corner (SS, TT or FF) for every flavour in use. The banks have only a
# typical view, read at every corner; it comes last so that the cells set the units (ps, fF).
proc read_corner_libraries {tag {corner ""}} {
  set files {}
  foreach vt $::env(LAYOUT_VT) {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                        OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  lappend files $::platform/lib/NLDM/$::env(BANK_MACRO).lib
  foreach file $files {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}

if {$step eq "abstract"} {
  read_db $::env(VIEWS_ODB)
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Taps, fill and decaps have no signal pin. The plain netlist leaves them out for timing,
  # simulation and equivalence; the supply netlist keeps every instance for LVS.
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_only} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
  puts "physical-only cells: [lsort $physical_only]"
  write_verilog -remove_cells $physical_only $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
  exit
}

if {$step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries [string toupper $corner]
  read_db $::env(VIEWS_ODB)

  # Unrouted nets would take no parasitics, and the views would time them as ideal wires.
  set signal_nets 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    puts "views: $::env(VIEWS_ODB) is not routed: [llength $unrouted] of $signal_nets signal nets have no wires\
(first: [lrange $unrouted 0 2]). SPEF and Liberty views need the database after detailed routing."
    exit 1
  }

  # extract_routed annotates the corners named in ::corners
  set corners [list $corner]
  source flow/extract.tcl
  extract_routed $out/${design}_$corner.spef
  report_parasitic_annotation

  # write_timing_model sets the port delays and loads aside but keeps a driving cell, whose delay
  # would then be in every input arc. VIEWS_SDC is the functional file without it.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  exit
}

if {$step eq "mode"} {
  # Every corner is loaded, so that the reference pin of the port delays is the register nearest
  # the mean arrival at all three.
  set corners $::env(VIEWS_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries [string toupper $corner] $corner
  }
  read_db $::env(VIEWS_ODB)
  foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$design.$::env(VIEWS_MODE).sdc
  exit
}

error "views: unknown step $step"
