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
