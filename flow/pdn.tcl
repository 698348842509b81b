# Power grid: M1 and M2 rails, M5 and M6 straps, M5 over the banks, an M7 to M9 mesh aligned to the bank pairs, pins on M9
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh above M6 follows the band of bank pairs: on M7 and M9 one VDD and one VSS strap stand over
# every bank, repeating at the pairs' pitch across the whole core. A bank's M4 rails reach the grid
# through its own M5 straps, so an M7 to M9 stack right above it keeps that path short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bank_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    lappend bank_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set bank_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set bank_x [lsort -real $bank_x]
set pair_pitch [expr {[lindex $bank_x 2] - [lindex $bank_x 0]}]
set pair_offset [expr {[lindex $bank_x 1] - [lindex $bank_x 0]}]
set band_left [lindex $bank_x 0]
# strap centres from the west edge of a pair: a quarter and three quarters into each bank
set mesh_straps [list VDD [expr {$bank_width / 4}] VSS [expr {3 * $bank_width / 4}] \
                      VSS [expr {$pair_offset + $bank_width / 4}] VDD [expr {$pair_offset + 3 * $bank_width / 4}]]
# PDN_CHANNEL_STRAPS=1 adds a VDD and a VSS strap over the middle of every bank channel, which
# otherwise has none above M6 (the compact derivative, whose channels carry more current)
if {[info exists ::env(PDN_CHANNEL_STRAPS)] && $::env(PDN_CHANNEL_STRAPS)} {
  set channel_centre [expr {($bank_width + $pair_offset) / 2}]
  lappend mesh_straps VDD [expr {$channel_centre - 1.95}] VSS [expr {$channel_centre + 1.95}]
}
puts [format "mesh: pair pitch %.3f um from x %.3f, bank width %.3f um" $pair_pitch $band_left $bank_width]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach {layer width} {M7 0.544 M9 1.6} {
  foreach {net centre} $mesh_straps {
    set offset [expr {fmod($band_left + $centre - $width / 2 - $core_x, $pair_pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $pair_pitch}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pair_pitch -offset $offset -nets $net
  }
}
# PDN_EDGE_STRAP_UM > 0: where a net's nearest M7 and M9 strap lies farther than that from the west or
# east core edge, one more strap of the net stands near that edge, clear of every other strap
if {[info exists ::env(PDN_EDGE_STRAP_UM)] && $::env(PDN_EDGE_STRAP_UM) > 0} {
  set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set centres {}
  foreach {net centre} $mesh_straps {
    for {set x [expr {$band_left + $centre - ceil(($band_left - $core_x) / $pair_pitch) * $pair_pitch}]} {$x < $core_x1} {set x [expr {$x + $pair_pitch}]} {
      if {$x > $core_x} { lappend centres $net $x }
    }
  }
  foreach {edge step} [list $core_x 0.2 $core_x1 -0.2] {
    foreach net {VDD VSS} {
      set nearest 1e9
      foreach {other x} $centres {
        if {$other eq $net} { set nearest [expr {min($nearest, abs($x - $edge))}] }
      }
      if {$nearest <= $::env(PDN_EDGE_STRAP_UM)} continue
      # the first place from 1.2 um inside the edge that keeps 2.4 um from every strap's centre
      for {set x [expr {$edge + 6 * $step}]} {abs($x - $edge) < $::env(PDN_EDGE_STRAP_UM)} {set x [expr {$x + $step}]} {
        set clear 1
        foreach {other y} $centres {
          if {abs($x - $y) < 2.4} { set clear 0; break }
        }
        if {$clear} break
      }
      if {!$clear} {
        puts "mesh: no room for a $net strap near the edge at x $edge"
        exit 1
      }
      lappend centres $net $x
      puts [format "mesh: edge strap %s at x %.3f um (the nearest %s strap was %.2f um from the edge)" $net $x $net $nearest]
      foreach {layer width} {M7 0.544 M9 1.6} {
        set offset [expr {$x - $width / 2 - $core_x}]
        add_pdn_stripe -grid core -layer $layer -width $width -pitch [expr {$core_x1 - $core_x}] -offset $offset -nets $net
      }
    }
  }
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: their M4 supply rails reach the grid through M5 straps of their own
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $::env(BANK_MACRO) -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.9
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
