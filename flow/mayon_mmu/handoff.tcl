source [file join $::env(FLOW_DIR) lib stage.tcl]

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)

read_db [stage_file final odb]
set ::layout_only 1
source [file join $::env(FLOW_DIR) $design setup.tcl]

# LIBRARIES OF THE CORNER
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                 SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_$tag] $group]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# CONSTRAINTS
# The views come from constraints without the driving cells, which would otherwise be counted
# into every arc of the model.
set ::clock_tree_built 1
read_sdc $out/${design}_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS AND VIEWS
# ASAP7 has one set of extraction rules, so the SPEF is the same at every corner. Faults of the
# layout only warn here, because the views are written from the best routed database even
# before it is clean, and sign-off judges the layout itself.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $out/$design.lef
  write_sdc $out/$design.sdc
}
