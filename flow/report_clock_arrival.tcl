# Clock arrival at the port registers and over every register and bank clock pin, at one corner
# (REPORT_CORNER: SS, TT or FF), on the routed database and the sign-off run's parasitics of that
# corner. One corner is loaded in each session, so that no delay of another corner leaks in.
#
# A port register of a port group is a flop that an input port of the group reaches with no register
# between, or that reaches an output port of the group with none between. Arrivals are the late
# (max) arrivals of the clock's rising edge at the flops' clock pins, with the constraints' derates.
# Over every register and bank clock pin, the earliest is the smallest early (min) arrival and the
# latest the largest late (max) arrival, which bound the insertion delay that a chip tree sees.
set corner $::env(REPORT_CORNER)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
if {$corner ni {SS TT FF}} {
  puts "clock arrival: unknown corner $corner"
  exit 1
}
foreach vt $::env(LAYOUT_VT) {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
# the banks have only a typical view, read at every corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
# REPORT_SPEF empty: the placement estimate, for a database before routing
set spef $::env(REPORT_SPEF)
foreach file [concat [list $::env(REPORT_DB) $::env(REPORT_SDC)] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts "clock arrival: no file $file"
    exit 1
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock arrival: parasitics from the placement estimate"
} else {
  read_spef $spef
  puts "clock arrival: parasitics from $spef"
}

# the clock pin of the flop that owns a pin, or "" for anything else
proc flop_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [llength $cell] != 1} { return "" }
  set ref [get_property $cell ref_name]
  if {![string match {DFF*} $ref] && ![string match {SDF*} $ref]} { return "" }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}

proc arrival {pin {kind max}} {
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    puts "clock arrival: no arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# port registers of the ports that match the patterns, on one clock: the endpoints of the timed
# paths from the inputs, and the startpoints of up to 64 paths to each output
proc port_registers {patterns clock} {
  set pins [dict create]
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  set found {}
  if {$inputs ne {}} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend found [get_property $path endpoint]
    }
  }
  if {$outputs ne {}} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
      lappend found [get_property $path startpoint]
    }
  }
  foreach pin $found {
    set clock_pin [flop_clock_pin $pin]
    if {$clock_pin eq ""} continue
    if {![dict exists $::clock_pins($clock) [get_full_name $clock_pin]]} continue
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  return $pins
}

proc summary {label pins} {
  set count [dict size $pins]
  if {$count == 0} {
    puts "clock arrival: no port register for $label"
    exit 1
  }
  set sum 0.0
  set values {}
  dict for {name pin} $pins {
    set value [arrival $pin]
    set sum [expr {$sum + $value}]
    lappend values $value
  }
  set mean [expr {$sum / $count}]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  puts [format "clock %s %s: mean %.1f ps, largest distance from the mean %.1f ps, %d port registers" \
    $::corner $label $mean $spread $count]
}

# the register and bank clock pins of each clock
foreach clock {clk ring_clk} {
  set ::clock_pins($clock) [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set ::clock_pins($clock) [get_full_name $pin] $pin
  }
}

set pixel [port_registers {s_axis_* m_axis_*} clk]
set link [port_registers {rf_* wb_*} clk]
set all [dict merge $pixel $link]
set ring [port_registers {ring_*} ring_clk]
summary "clk pixel (s_axis, m_axis)" $pixel
summary "clk link (rf, wb)" $link
summary "clk pixel and link ports" $all
summary "ring_clk ring ports" $ring

# every register and bank clock pin of each clock
foreach clock {clk ring_clk} {
  set low ""
  set high ""
  set count 0
  dict for {name pin} $::clock_pins($clock) {
    set early [arrival $pin min]
    set value [arrival $pin]
    incr count
    if {$low eq "" || $early < $low} { set low $early; set low_pin [get_full_name $pin] }
    if {$high eq "" || $value > $high} { set high $value; set high_pin [get_full_name $pin] }
  }
  if {$count == 0} {
    puts "clock arrival: no register clock pin on $clock"
    exit 1
  }
  puts [format "clock %s %s every clock pin: earliest %.1f ps (early) at %s, latest %.1f ps (late) at %s, %d pins" \
    $corner $clock $low $low_pin $high $high_pin $count]
}
