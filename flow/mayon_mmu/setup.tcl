set platform $::env(PLATFORM_DIR)

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

if {[ord::get_db_block] eq "NULL"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Pictures need the layout alone.
if {[info exists ::layout_only]} {
  return
}

# Cell views per corner. The macros have one typical view, read at every corner.
set corner_tags {ss SS tt TT ff FF}
set lib_groups {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib}

define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach vt {LVT SLVT} {
    foreach group $lib_groups {
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_$tag] $group]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
suppress_message STA 1212


# CELLS
# DFFHQx4 has no scan twin, and the flow swaps flops for SDFH itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
