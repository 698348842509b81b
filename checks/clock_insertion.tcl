# Largest clock insertion delay at register and bank clock pins, propagated clocks at SS
set database $::env(CHECK_DB)
set limit $::env(INSERTION_LIMIT_PS)

proc result {passed text} {
  puts "own-check clock_insertion: [expr {$passed ? "PASS" : "FAIL"}] $text"
  exit [expr {$passed ? 0 : 1}]
}

if {![file exists $database]} {
  result 0 "no database $database"
}
source flow/load.tcl
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# a tree is built once only buffers and inverters hang on each clock port
foreach clock {clk ring_clk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] && ![string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    result 0 "no propagated tree: $direct clock pins and gates hang straight on the $clock port"
  }
}

# extracted wires once routed, else the flow's placement estimate with clock wires on M5
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(CHECK_WORK)/clock_insertion.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# late rise arrival at every register clock pin, and at the banks' clock pins on clk
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MACRO)"] -filter "is_clock"]
set passed 1
set figures {}
foreach clock {clk ring_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "clk"} {
    set pins [concat $pins $bank_pins]
  }
  set worst 0.0
  set worst_pin none
  set missing 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr missing
      continue
    }
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
  }
  if {$missing > 0 || $worst > $limit} {
    set passed 0
  }
  lappend figures [format "%s %.1f ps at %s over %d pins%s" $clock $worst $worst_pin [llength $pins] \
    [expr {$missing ? ", $missing without arrival" : ""}]]
}
result $passed "[join $figures {, }], limit $limit ps (SS, late derate, $parasitics)"
