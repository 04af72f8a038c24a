# ============================================================================
# kit_views.tcl -- ASAP7 LEF and Liberty views at one corner
# ============================================================================
# Sourced by the own checks with kit_corner set to SS, TT or FF.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
