# the flow times only SS and FF, so the typical cell models are read from the kit's own compressed files
set kit(typical_libs) {}
foreach vt $kit(vts) {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    lappend kit(typical_libs) $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_TT_nldm_${date}.lib.gz
  }
  lappend kit(typical_libs) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
