# dpdc_chan floorplan

source flow/common/load_platform.tcl
source flow/common/scan_cells.tcl
source flow/common/pins.tcl
source flow/dpdc_chan/settings.tcl

# Read the synthesized netlist
read_verilog $::env(BUILD)/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area and what the scan swap will add to it
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}

# Take the outline frozen at RTL freeze
# 58% utilization of the synthesized netlist at the 50 um height limit gave 181 rows of 2,548 sites.
# The partition grows in width only, so that four of them stack in the top's west column.
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set row_count 181
set site_count 2548
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]
set die_width [format %.3f [expr {$core_width + 2 * $core_margin_um}]]
set die_height [format %.3f [expr {$core_height + 2 * $core_margin_um}]]
set core_box [list $core_margin_um $core_margin_um \
  [format %.3f [expr {$core_margin_um + $core_width}]] [format %.3f [expr {$core_margin_um + $core_height}]]]
set utilization [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]
if {$utilization > $core_utilization + 2.0} {
  error [format "the frozen outline holds the netlist at %.1f%%, over the starting %d%%" $utilization $core_utilization]
}

# Report the outline
set summary [list \
  [format "instances %d, flops %d" [llength [$block getInsts]] $flop_count] \
  [format "synthesized cell area %.1f um2" $cell_area] \
  [format "scan swap growth %.1f um2 (%.1f%%)" $scan_growth [expr {100.0 * $scan_growth / $cell_area}]] \
  [format "core %.3f x %.3f um (%d rows), %.1f%% utilization" $core_width $core_height $row_count $utilization] \
  [format "die %s x %s um" $die_width $die_height]]
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/floorplan.rpt w]
foreach line $summary {
  puts "floorplan: $line"
  puts $report $line
}
close $report

# Make the rows and tracks
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Sort the ports by edge, buses apart
set pin_edges [read_pin_edges flow/$design/pins.tsv]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bus_edges {}
set bus_bits {}
set singles {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set edge [port_edge $pin_edges $name]
  if {$edge eq ""} {
    error "port $name has no edge in flow/$design/pins.tsv"
  }
  if {$name in $clock_ports} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set bus_edges $bus $edge
    dict lappend bus_bits $bus $bit
  } else {
    dict lappend singles $edge $name
  }
}

# Keep each bus together in bit order
set sides {west left east right north top south bottom}
dict for {bus bits} $bus_bits {
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "$bus\[$bit\]"
  }
  set_io_pin_constraint -region [dict get $sides [dict get $bus_edges $bus]]:* -group -order -pin_names $names
}
dict for {edge names} $singles {
  set_io_pin_constraint -region [dict get $sides $edge]:* -pin_names $names
}

# Put each clock at the middle of its edge
foreach name $clock_ports {
  set edge [port_edge $pin_edges $name]
  set middle [expr {($edge in {west east} ? $die_height : $die_width) / 2.0}]
  set window [format "%.2f-%.2f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
  set_io_pin_constraint -region [dict get $sides $edge]:$window -pin_names [list $name]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance_tracks -min_distance_in_tracks

# Insert taps and end caps
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(OUT_DB)
