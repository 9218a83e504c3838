# Idle power of dpdc_top from simulated activity

# Usage: CORNER=TT NETLIST=... SPEF=... PARTITIONS="u_chan0 ..." PARTITION_NETLIST=... PARTITION_SPEF=...
#   SDC=... ACTIVITY=file.vcd|file.saif SCOPE=idle_tb/u_dut TABLE=... sta -no_init -exit tests/idle/power.tcl
set check idle_power
set mode func
set ::env(LEVEL) dpdc_top
source [file join [file dirname [info script]] ../../scripts/checks/flat_session.tcl]

set activity [setting ACTIVITY]
set scope [setting SCOPE idle_tb/u_dut]
set table_file [setting TABLE]
if {$activity eq "" || ![file readable $activity]} {
  stop "activity file '$activity' is missing"
}
if {$table_file eq ""} {
  stop "TABLE must name the output table"
}

# Annotate the simulated activity
puts "$check: reading activity of $scope from $activity"
switch -glob -- $activity {
  *.saif { read_saif -scope $scope $activity }
  *.vcd { read_vcd -scope $scope $activity }
  default { stop "activity must be a .vcd or .saif file" }
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set total 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(vcd|saif|user)\s+(\d+)} $line -> origin count]} {
    incr annotated $count
  }
  if {[regexp {^\s*[a-z_]+\s+(\d+)$} $line -> count]} {
    incr total $count
  }
}
puts "$check: $annotated of $total pins annotated from the simulation"
if {$total == 0 || $annotated < 0.95 * $total} {
  stop "the simulation annotates too few pins, $annotated of $total"
}

# Count registers behind clock gates that the session times
lassign [gated_register_counts] gated timed
puts "$check: $mode mode times $timed of $gated registers behind clock gates"

# Check that every gate passes on the simulated clock
# A gate that the activity search does not reach would be priced as open.
set priced_open 0
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  lassign [get_property $pin activity] density duty origin
  if {$origin ni {vcd saif}} {
    puts "$check: [get_full_name $gate] output is priced from its $origin, not from the simulation"
    incr priced_open
  }
}
if {$priced_open} {
  stop "$priced_open clock gates are not priced from the simulation"
}

# Write the power of every leaf cell
set registers [all_registers -cells]
foreach cell $registers {
  set register([get_full_name $cell]) 1
}
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tgroup\tclock_pins"
set count 0
set macros {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set group combinational
  if {[regexp {^fake} $cell]} {
    set group macro
    lappend macros $inst
  } elseif {[info exists register($name)]} {
    set group sequential
  }
  if {$group ne "macro"} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set group clock
        break
      }
    }
  }
  set row($name) [list [string map {\\ {}} $name] $cell {*}$power $group -]
  incr count
}
report_power

# Record the transitions at each macro clock pin
# OpenSTA prices a clock pin that no enable reaches at its clock's full rate whatever the activity
# file says, so the share of the clock pins is worked out from this density and the Liberty energy.
foreach inst $macros {
  set name [get_full_name $inst]
  set densities {}
  foreach pin [get_pins -of_objects $inst -filter "lib_pin_name =~ *clk"] {
    lappend densities "[get_property $pin lib_pin_name]=[lindex [get_property $pin activity] 0]"
  }
  lset row($name) 7 [join $densities ,]
  puts "$check: $name clock pin transitions per second: [join $densities {, }]"
}
foreach name [array names row] {
  puts $table [join $row($name) \t]
}
close $table
puts "$check: wrote $count cells to $table_file"
