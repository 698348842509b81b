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
# propagated before the parasitics, so that the clock nets get the clock wire estimate
set_propagated_clock [all_clocks]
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

# The latest and earliest clock pin of each clock, as the timer's latency report gives them at SS
# with the late and early derate. Every register pin must be reached by the tree.
set passed 1
set figures {}
foreach clock {clk ring_clk} {
  tee -variable text -quiet [list report_clock_latency -clock $clock]
  set found {}
  foreach line [split $text "\n"] {
    if {[string match "fall -> fall*" $line]} break
    if {[regexp {^\s*([-0-9.]+)\s+network latency\s+(\S+)\s*$} $line -> value pin]} {
      lappend found $value $pin
    }
  }
  if {[llength $found] != 4} {
    result 0 "no latency report for $clock"
  }
  lassign $found earliest early_pin latest late_pin
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property $pin is_clock] ne "1" && [llength [get_clocks -quiet -of_objects $pin]] == 0} {
      incr unreached
    }
  }
  if {$unreached > 0 || $latest > $limit} {
    set passed 0
  }
  lappend figures [format "%s %.1f ps at %s (earliest %.1f ps at %s)%s" $clock $latest $late_pin $earliest $early_pin \
    [expr {$unreached ? ", $unreached register pins unreached" : ""}]]
}
result $passed "[join $figures {, }], limit $limit ps (SS, late derate, $parasitics)"
