# dpdc_top floorplan

source flow/common/load_platform.tcl
source flow/common/scan_cells.tcl
source flow/common/pins.tcl
source flow/dpdc_top/settings.tcl

# Read the synthesized netlist
read_verilog $::env(BUILD)/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas of cells, SRAMs and partitions
# The scan swap comes later and grows each flop, so its growth is counted now.
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set partition_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "dpdc_chan"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
      incr flop_count
    }
  }
}

# Take the 3:2 outline frozen at RTL freeze
# 52% utilization of the synthesized netlist with the partitions and SRAMs gave 1,004 rows. A margin
# of 2.16 um puts the core origin on the row, site, M4 and M5 grids at once, and the die is exactly
# 3:2 because 7.5 sites of width come with each row of height.
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin 2.16
set row_count 1004
set used_area [expr {$cell_area + $scan_growth + $sram_area + $partition_area}]
set core_height [expr {$row_count * $row_height}]
set core_width [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set core_box [list $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]]
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
if {$utilization > 54.0} {
  error [format "the frozen outline holds the netlist at %.1f%%, over the starting 52%%" $utilization]
}

# Report the outline
set summary [list \
  [format "instances %d, flops %d" [llength [$block getInsts]] $flop_count] \
  [format "synthesized cell area %.1f um2, scan swap growth %.1f um2" $cell_area $scan_growth] \
  [format "SRAM area %.1f um2, partition area %.1f um2" $sram_area $partition_area] \
  [format "core %.3f x %.3f um (%d rows, %d sites), %.1f%% utilization" \
    $core_width $core_height $row_count [expr {round($core_width / $site_width)}] $utilization] \
  [format "die %s x %s um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]]
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/floorplan.rpt w]
foreach line $summary {
  puts "floorplan: $line"
  puts $report $line
}

initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place partitions and macros, then the ports
source flow/dpdc_top/macros.tcl
source flow/dpdc_top/pins.tcl
close $report

# Insert taps and end caps
# Rows stop one halo from every macro and partition. That ring is their keep-out, narrow enough that
# the rows next to the SRAM pins stay near for the hold buffers that repair adds there.
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

write_db $::env(OUT_DB)
