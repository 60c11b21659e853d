# Usage: CASE_DEF=OUTPUT openroad -no_init -no_splash -exit tests/cases/slow_tree.tcl
set case_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set ::layout_only 1
source [file join $case_dir .. .. flow mayon_mmu setup.tcl]
unset ::layout_only
foreach lib {INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog [file join $case_dir slow_tree.v]
link_design slow_tree

initialize_floorplan -site asap7sc7p5t -die_area {0 0 60 30} -core_area {1.08 1.08 58.92 28.92}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.3 -skip_initial_place
detailed_placement
write_def $::env(CASE_DEF)
