# Kit views shared by every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Placement works at the slow corner alone. From the clock tree on, repair sees slow and fast.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_tags {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_libs [list]
  foreach vt $::env(LAYOUT_VT) {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      lappend corner_libs $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  # The bank macro has only a typical view, read at both corners; it comes last so that the cells set
  # the units (ps, fF).
  lappend corner_libs $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $corner_libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

if {[info exists database]} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(LAYOUT_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}
