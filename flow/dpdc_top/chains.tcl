# dpdc_top scan chains

source flow/common/load_platform.tcl
source flow/common/scan_cells.tcl
source flow/common/scan_chains.tcl
source flow/dpdc_top/settings.tcl
source flow/dpdc_top/fences.tcl

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]

# Give the scan flop whose D a net reaches, through buffers and inverters
# Placement repair may have put a buffer behind the inverter that follows a first stage.
proc flop_behind {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_cell $master_name]} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(BUF|INV)} $master_name]} {
      set flop [flop_behind [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# Pair each synchronizer's first stage with its second
# The reset synchronizers keep their asynchronous flops, which have no scan twin, and stay off the
# chains. A pair stays together, so that no chain ends on a first stage.
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $sync_first_stage_pattern $name] && ![string match $reset_sync_pattern $name]
      && [is_scan_cell [[$inst getMaster] getName]]} {
    set second [flop_behind [[$inst findITerm QN] getNet] 4]
    if {$second eq ""} {
      error "no second stage follows $name"
    }
    dict set second_stages $name $second
  }
}
set paired [lmap second [dict values $second_stages] {$second getName}]
puts "chains: [dict size $second_stages] synchronizers kept as pairs"

# Collect the scan flops by clock as units {x y edge members}
# Edge 0 marks the falling-edge flops, which go ahead of the rising-edge ones in a chain.
set units {}
set left_out 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_scan_cell $master_name] || [$inst getName] in $paired} {
    continue
  }
  if {[string match $reset_sync_pattern [$inst getName]]} {
    incr left_out
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stages [$inst getName]]} {
    lappend members [dict get $second_stages [$inst getName]]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [expr {[string match SDFL* $master_name] ? 0 : 1}]
  dict lappend units [clock_port $inst] [list $x $y $edge $members]
}
dict for {clock clock_units} $units {
  puts "chains: $clock has [llength $clock_units] units"
}

# Count the flops of a list of units
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}

# Share each clock's units among its chains in horizontal bands of equal flop count, lowest first
set chain_units {}
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
  set chains [lsort -integer [dict keys [dict filter $scan_chain_clocks value $clock]]]
  set remaining [lsort -real -index 1 [dict get $units $clock]]
  set total [flop_count $remaining]
  set index 0
  foreach chain $chains {
    set wanted [expr {$total / [llength $chains] + ($index < $total % [llength $chains])}]
    set band {}
    while {[flop_count $band] < $wanted && [llength $remaining]} {
      lappend band [lindex $remaining 0]
      set remaining [lrange $remaining 1 end]
    }
    if {$chain == [lindex $chains end]} {
      lappend band {*}$remaining
    }
    dict set chain_units $chain $band
    incr index
  }
}

# Order each edge's flops west along the lower half of the band and back east along the upper half
# The scan ports sit on the east edge, so a chain leaves and returns there.
set chain_order {}
dict for {chain band} $chain_units {
  set ordered {}
  foreach edge {0 1} {
    set group [lsort -real -index 1 [lsearch -all -inline -index 2 $band $edge]]
    set half [expr {[llength $group] / 2}]
    lappend ordered {*}[snake_order [lrange $group 0 $half-1] $core_east $core_west $scan_column_um]
    lappend ordered {*}[snake_order [lrange $group $half end] $core_west $core_east $scan_column_um]
  }
  dict set chain_order $chain $ordered
}

# Place a new cell near a point; detailed placement legalizes it
proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Give a port's pin centre, moved into the core
proc port_point {bterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Stitch each chain from its input buffer to its output buffer
# The tie cell that held the output low in the RTL goes away. Each SDFH and SDFL passes on QN, so the
# bit inverts at every flop.
set report [open $::env(BUILD)/reports/scan_chains.txt w]
puts $report "# Scan chains of $design, written by flow/$design/chains.tcl from $::env(IN_DB)"
puts $report "# Instances are named as in the netlist. Parity 1 means that the cell holds the inverse of the"
puts $report "# bit shifted in at scan_in, and a chain's output parity is that of the bit at scan_out."
puts $report "# Chains 0 to 15 run inside the partitions, scan_in\[4c\] to scan_in\[4c+3\] through u_chan<c>."
dict for {chain clock} $scan_chain_clocks {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  set in_buffer [add_cell $scan_port_buffer "scan_in${chain}_buffer" {*}[port_point $in_port]]
  reconnect [$in_buffer findITerm A] [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  reconnect [$in_buffer findITerm Y] $previous

  set cells {}
  set parity 0
  foreach unit [dict get $chain_order $chain] {
    foreach flop [lindex $unit 3] {
      reconnect [$flop findITerm SI] $previous
      set previous [[$flop findITerm QN] getNet]
      lappend cells [list [$flop getName] [[$flop getMaster] getName] [clock_port $flop] $parity]
      set parity [expr {1 - $parity}]
    }
  }

  set out_buffer [add_cell $scan_port_buffer "scan_out${chain}_buffer" {*}[port_point $out_port]]
  reconnect [$out_buffer findITerm A] $previous
  reconnect [$out_buffer findITerm Y] $out_net

  set falling [llength [lsearch -all -index 1 $cells SDFL*]]
  puts "chains: chain $chain has [llength $cells] $clock flops, $falling falling-edge, scan_out parity $parity"
  puts $report ""
  puts $report "chain $chain scan_in\[$chain\] to scan_out\[$chain\], [llength $cells] flops, scan_out parity $parity"
  puts $report [format "%-6s %-7s %-6s %-22s %s" position clock parity cell instance]
  set position 0
  foreach cell $cells {
    lassign $cell name master_name cell_clock cell_parity
    puts $report [format "%-6d %-7s %-6d %-22s %s" $position $cell_clock $cell_parity $master_name \
      [string map {\\ {}} $name]]
    incr position
  }
}
close $report
puts "chains: $left_out reset synchronizer flops left out"
global_connect

# Repair the scan enable's fanout and the new nets
source flow/common/flow_sdc.tcl
source flow/common/parasitics.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design

# Legalize the new cells
adopt_fenced_cells chains
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/common/timing_report.tcl
write_timing_report $::env(BUILD)/reports/chains_timing.rpt chains

write_db $::env(OUT_DB)
