set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set includes {}
set defines {}
set rtl_files {}
set words [lrange $argv 2 end]
while {[llength $words]} {
  set words [lassign $words word]
  switch -- $word {
    -include { set words [lassign $words value]; lappend includes $value }
    -define { set words [lassign $words value]; lappend defines $value }
    default { lappend rtl_files $word }
  }
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Slow corner, LVT and SLVT cells; the macros come last so that the cells set the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# CELL CHOICE
# Flops are limited to those with a scan twin (DFFHQN to SDFH), in LVT. Scan flops and
# clock gates come from the layout flow and the RTL, and the small xp cells stay out as in the platform.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8*
  DFFHQNx*_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ESTIMATE
# Paths get 5% beyond the constraints' derate as room for placement and wires, and an SLVT cell
# counts 20% larger than its LVT twin, so SLVT goes only where LVT can't meet the clock. That
# leaves most of the specification's SLVT share to timing repair in the layout.
set_layout_estimate -figures {derate 0.05 leak_price 0.2}

# DESIGN
set read_options {}
foreach dir $includes { lappend read_options -include $dir }
foreach define $defines { lappend read_options -define $define }
read_rtl -top mayon_mmu {*}$read_options {*}$rtl_files

# REGISTERS
# Registers keep their RTL names and values, so that equivalence and the scan flow find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L" *]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/mayon_mmu.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
