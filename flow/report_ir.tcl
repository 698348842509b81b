# OpenROAD's static IR estimate on a placed or clock-tree database, at TT as sign-off takes power:
# placement parasitics, data inputs at an activity of 0.1, and the clock nets at the clocks' own
# activity (a full toggle each cycle), each bank at 1.5 mW, fed at the grid's M9 pins. The worst
# points of each rail are read from the voltage files (flow/ir_worst.py). It is an estimate of our own before
# routing; sign-off's ir check is the figure that counts. The M8 and M9 resistances, which the
# platform leaves out, are the extraction rules' (8.4e-3 and 8.9e-3, as the kit's notes give them).
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
foreach vt $::env(LAYOUT_VT) {
  foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                      OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                      SEQ_${vt}VT_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_power_activity -input -activity 0.1
report_power
# each bank at the 1.5 mW that sign-off gives it, in place of its typical-only model's figure
foreach inst [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
  set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} [get_full_name $inst]] -power 0.0015
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(REPORT_OUT)/ir_$net.csv
}
