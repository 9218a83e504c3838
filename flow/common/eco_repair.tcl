# Post-route ECO: repair of one mode on the routed database

# Usage: LEVEL=dpdc_chan MODE=func|shift BUILD=... IN_DB=... SPEF=... OUT_DB=... REPORT=... openroad eco_repair.tcl
# Reads the routed database with parasitics extracted from its wires, repairs slew, capacitance,
# setup and hold misses of the mode against the ECO margins of the level's settings, places only the
# new and resized cells, and removes the wires of every net whose pins changed or moved. Incremental
# global routing gives those nets new guides; the detailed router then routes only the nets without
# wires (flow/common/eco_route.tcl). A run that changes nothing writes the database unchanged.

set level $::env(LEVEL)
set mode $::env(MODE)

# Corners of the session
# The functional session repairs setup at SS and hold at FF. The shift session repairs hold only and
# loads FF alone, as sign-off does: with both corners loaded, the SDC's port budgets count from the
# register nearest the mean arrival of both corners rather than of FF.
if {$mode eq "shift"} {
  set eco_corners {FF}
} else {
  set eco_corners {SS FF}
}
set corner $eco_corners
define_corners {*}$eco_corners

# Read the views of each corner
# The clock gates' views are those of every own timing session (flow/common/gate_views.tcl). With the
# kit's own, the gated registers dropped out of the SDC's mean clock arrival in shift mode, and the
# session read the partition's input-port hold 4 ps better than sign-off (release-1.0b).
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
source flow/common/gate_views.tcl
foreach corner_name $eco_corners {
  foreach vt $::env(VT_LIST) {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner_name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner_name $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    read_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib -corner $corner_name
  }
}
source flow/$level/settings.tcl
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
if {$level eq "dpdc_top"} {
  source flow/dpdc_top/fences.tcl
  # The SRAMs have a typical view only, which serves both corners.
  foreach corner_name $eco_corners {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner_name [string map [list CORNER $corner_name] $lib]
    }
  }
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Take margins given on the command line over the level's own
foreach name {eco_setup_margin_ps eco_hold_margin_ps} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}

# Parasitics of the routed wires at each corner of the session
# The SPEF comes from eco_extract.tcl, run on the same database. Nets that an earlier ECO session left
# without wires have none, which counts them as unloaded.
source flow/common/parasitics.tcl
foreach corner_name $eco_corners {
  read_spef -corner $corner_name $::env(SPEF)
}

# Constraints of the mode
# In functional mode the scan enable stays free, as in the flow, so that the shift hops are timed on
# the functional trees.
# The SDC counts the port budgets from the register nearest the mean clock arrival, chosen when it is
# read, so it is read once more after the tree is propagated and annotated. Chosen on the bare tree,
# the reference left the stage's reading of the reset ports' shift-mode hold 10 ps above sign-off's
# (release-1.0).
# flow_sdc.tcl reads the settings' variables, so it is sourced at the global level.
proc read_mode_constraints {mode} {
  if {$mode eq "func"} {
    uplevel #0 {source flow/common/flow_sdc.tcl}
  } elseif {$mode eq "shift"} {
    read_sdc constraints/$::design.shift.sdc
  } else {
    error "eco: MODE must be func or shift, not '$mode'"
  }
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
read_mode_constraints $mode
read_mode_constraints $mode
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Give each net's pins and their places, to find the nets that the repair touched
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Give the worst slack of setup or hold at a corner, in ps, or "none" without constrained paths
# One path comes back for each path group, so the worst is the least of them.
proc worst_slack {side corner_name} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner_name -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Count the pins over their slew or capacitance limit
proc limit_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
set signatures_before [net_signatures $block]
set report [open $::env(REPORT) w]
puts $report "ECO of $level in $mode mode on [file tail $::env(IN_DB)]"
puts $report "margins: setup $eco_setup_margin_ps ps, hold $eco_hold_margin_ps ps"
lassign [gated_register_counts] gated timed
puts $report "registers behind clock gates: $gated, timed in $mode mode: $timed"
puts "eco: $mode mode times $timed of $gated registers behind clock gates"
set before [dict create]
foreach corner_name {SS FF} {
  if {$corner_name ni $eco_corners} {
    dict set before setup_$corner_name "not-loaded"
    dict set before hold_$corner_name "not-loaded"
    continue
  }
  dict set before setup_$corner_name [worst_slack max $corner_name]
  dict set before hold_$corner_name [worst_slack min $corner_name]
}
dict set before limits [limit_misses]
puts "eco: $mode before: [dict get $before]"

# Repair
# The fill comes out so that new cells find room; it goes back in eco_route.tcl.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $eco_hold_margin_ps

# Place only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$level eq "dpdc_top"} {
  adopt_fenced_cells eco
}

# Give each new or resized cell a site of room on either side
# A new hold buffer placed against its neighbours had its output pin under a wire that the ECO kept,
# a short that neither its own nets routed again nor the whole level routed again cleared (run
# rel11-chan).
set placed_here [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
if {[llength $placed_here]} {
  set_placement_padding -instances $placed_here -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set signatures_after [net_signatures $block]
set rerouted {}
dict for {name pins} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set added 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } else {
    incr kept
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set removed [expr {[dict size $masters_before] - $kept}]
global_connect
global_route -end_incremental

# Slack as the repair leaves it
set after [dict create]
foreach corner_name {SS FF} {
  if {$corner_name ni $eco_corners} {
    dict set after setup_$corner_name "not-loaded"
    dict set after hold_$corner_name "not-loaded"
    continue
  }
  dict set after setup_$corner_name [worst_slack max $corner_name]
  dict set after hold_$corner_name [worst_slack min $corner_name]
}
dict set after limits [limit_misses]
puts "eco: $mode after: [dict get $after]"

puts $report [format "cells added %d, resized %d, removed %d; nets to reroute %d" \
  $added $resized $removed [llength $rerouted]]
foreach key {setup_SS setup_FF hold_SS hold_FF} {
  puts $report [format "%-9s worst slack before %8s ps, after %8s ps" $key [dict get $before $key] \
    [dict get $after $key]]
}
puts $report [format "slew and capacitance misses before %s, after %s" \
  [join [dict get $before limits] " / "] [join [dict get $after limits] " / "]]
puts $report "The slack after is the repair's own: extracted wires for untouched nets, its estimates for the rest."
foreach name [lrange [lsort $rerouted] 0 199] {
  puts $report "reroute $name"
}
close $report
puts [format "eco: %s mode, %d cells added, %d resized, %d nets to reroute" $mode $added $resized \
  [llength $rerouted]]

write_db $::env(OUT_DB)
