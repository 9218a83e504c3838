# ASAP7 views for one corner

set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_tags {LVT L RVT R SLVT SL}

# Read the technology and cell LEFs, unless the stage starts from a database that holds them
if {![info exists ::env(IN_DB)] || [file extension $::env(IN_DB)] ne ".odb"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
}

# Read the Liberty views of the corner
source $platform_dir/liberty_suppressions.tcl
source flow/common/gate_views.tcl
set lib_dir $platform_dir/lib/NLDM
foreach vt $::env(VT_LIST) {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read macro and partition views
# MACRO_LIBS may name a file per corner with the word CORNER in its path.
if {[[ord::get_db] getTech] ne "NULL" && [info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}
