# dpdc_top global placement

source flow/common/load_platform.tcl
source flow/dpdc_top/settings.tcl

read_db $::env(IN_DB)
read_sdc constraints/$design.func.sdc
source flow/common/parasitics.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Give each constant load a tie cell of its own
foreach tie_cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
  set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
  set output [get_lib_pins -of_objects $lib_cell -filter "direction == output"]
  repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/$tie_cell/[get_name $output]
}

# Drop the synthesis buffers and buffer the ports
# buffer_ports passes over inputs held by case analysis, so the test controls get theirs by insert_buffer.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port [get_ports {test_mode scan_en}] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [get_name $port]] \
    -buffer_name [get_name $port]_buffer
}

# Fence a unit's cells into a box given in database units
proc fence_units {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        $region addInst $inst
        incr count
        break
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "global_place: region %s holds %d cells in %.1f %.1f to %.1f %.1f" $name $count \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Find the edges of the blocks that bound the regions
set block [ord::get_db_block]
set halo [expr {round($macro_halo_um * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set bounds [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $bounds $master_name]} {
    dict set bounds $master_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $bounds $master_name] x1 y1 x2 y2
  dict set bounds $master_name [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign [dict get $bounds dpdc_chan] - - column_east -
lassign [dict get $bounds fakeram_256x128] - buffers_south - -

# Keep the AHB slave along the south edge under the buffers
# The scan swap makes its flops anew, so the region takes its cells here and not at the floorplan.
# Eight rows at the die edge stay outside the region for the port buffers. A fence holds only the
# flops, which keep their names, and leaves their logic outside it. The north units are not fenced,
# since their logic then packed at the fence's west edge and overflowed global routing.
set site [[lindex [$block getRows] 0] getSite]
set edge_rows [expr {8 * [$site getHeight]}]
fence_units ahb [list $column_east [expr {[$core yMin] + $edge_rows}] [$core xMax] [expr {$buffers_south - $halo}]] \
  {u_ahb_slave.*}

# Place timing- and routability-driven
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

source flow/common/timing_report.tcl
write_timing_report $::env(BUILD)/reports/global_place_timing.rpt global_place

write_db $::env(OUT_DB)
