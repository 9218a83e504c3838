# ASAP7 views for the slow and fast corners

# Read both corners into one session for repair
# Setup is repaired at SS and hold at both. Stages that use this start from a database, which holds
# the LEFs already.
set platform_dir $::env(PLATFORM_DIR)
set corner "SS FF"
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
source flow/common/gate_views.tcl
set lib_dir $platform_dir/lib/NLDM
foreach corner_name {SS FF} {
  foreach vt $::env(VT_LIST) {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner_name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner_name $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    read_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib -corner $corner_name
  }
}
