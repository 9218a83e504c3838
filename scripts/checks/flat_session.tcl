# Flat timing session of a level and its partitions

# The caller names its check and mode first. PARTITIONS are instances of the module in
# PARTITION_NETLIST, each annotated with PARTITION_SPEF.
proc stop {text} {
  puts "$::check: FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL]
set corner [setting CORNER]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set netlist [setting NETLIST]
set spef [setting SPEF]
set partitions [setting PARTITIONS]
set partition_netlist [setting PARTITION_NETLIST]
set partition_spef [setting PARTITION_SPEF]
set sdc_file [setting SDC constraints/$level.$mode.sdc]
if {$level eq "" || $corner ni {SS TT FF}} {
  stop "LEVEL and CORNER (SS, TT or FF) must be set"
}

# Check that every input exists
set inputs [list $netlist $spef $sdc_file]
if {[llength $partitions]} {
  lappend inputs $partition_netlist $partition_spef
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    stop "$level $mode $corner: input '$file' is missing"
  }
}
puts "$check: $level, $mode mode, corner $corner"
puts "$check: netlist $netlist, parasitics $spef"
if {[llength $partitions]} {
  puts "$check: partitions $partitions from $partition_netlist, parasitics $partition_spef"
}

# Read the cell views of the corner
suppress_msg 1212
source [file join [file dirname [info script]] ../../flow/common/gate_views.tcl]
foreach vt [setting VT_LIST "LVT RVT SLVT"] {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_gate_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the macros' typical views
# They have no other corner, so the SDC derates them by another 10%.
foreach macro [setting MACROS "fakeram_256x128 fakeram_256x64 fakeregfile_128x64"] {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Link the level with its partitions as modules
read_verilog $netlist
if {[llength $partitions]} {
  read_verilog $partition_netlist
}
link_design $level

# Check that every leaf has a timing view
# Physical cells without Liberty (taps, fillers, decaps) are the only black boxes allowed.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    set reference [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      lappend black_boxes "[get_full_name $cell] ($reference)"
    }
  }
}
if {[llength $black_boxes]} {
  stop "[llength $black_boxes] cells have no timing view: [lrange $black_boxes 0 4]"
}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    stop "no partition instance $instance in $level"
  }
}

# Annotate the parasitics, the partitions' under their instances
read_spef $spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
# Drivers of nets without loads, such as the tree builder's dummy loads, need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] drivers lack parasitics in whole or in part: [lrange $missing 0 4]"
}
puts "$check: every driver with loads has parasitics"

# Read the constraints with the tree built
# The SDC then measures the port budgets from the propagated clock arrivals.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
