# dpdc_top fill and detailed routing

source flow/common/load_platform.tcl
source flow/dpdc_top/settings.tcl

# Stop when global routing left overflow
# The detailed router would spend hours in the congested regions and still leave violations there.
foreach stage {global_route shift_hold} {
  set congestion_report $::env(BUILD)/reports/${stage}_congestion.rpt
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "global routing left overflow, listed in $congestion_report"
  }
}

read_db $::env(IN_DB)

# Fill every row gap with the spacer cells of all three threshold voltages
# Decap cells carry M1 shapes of their own, so fill goes in ahead of detailed routing.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route in detail on M2 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_antennas -report_file $::env(BUILD)/reports/route_antennas.rpt

write_db $::env(OUT_DB)
write_def $::env(BUILD)/5_route.def
