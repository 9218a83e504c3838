# dpdc_top post-route ECO: mending of what the ECO route left
#
# Usage: LEVEL=dpdc_top BUILD=... IN_DB=... SPEF=... MARKERS=... OUT_DB=... REPORT=... openroad eco_mend.tcl
# Reads the database of the ECO route with parasitics extracted from its wires (eco_extract.tcl), and
#  - mends each slew miss that the routed wires give at its driver,
#  - takes the wires off both nets of every short between signal nets in the ECO route's markers
#    (MARKERS), and off every net whose kept wires lie over a pin of a cell that this stage placed or
#    that such a short touches,
#  - routes those nets again.
# A run that finds nothing to mend writes the database unchanged.
#
# Why a stage of its own: the ECO route reroutes the nets of new hold buffers beside kept wires, and
# the router can neither move a kept wire nor reach a pin that one covers. In run rel11-release2 it
# left a short on M2 between a new shift-mode hold buffer's output net and a kept net whose M2 wire
# ran over that output pin, and the rerouted wires left one pin over the slew limit at SS
# (place4642/Y 323.7 ps against 320, read alike by this stage's extraction and by sign-off).
# The ECO's own stages are shared with the partition, whose layout they would change.

source flow/common/load_corners.tcl
source flow/dpdc_top/settings.tcl
source flow/dpdc_top/fences.tcl
foreach corner_name {SS FF} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner_name [string map [list CORNER $corner_name] $lib]
  }
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "ECO mending of dpdc_top on [file tail $::env(IN_DB)]"

# Parasitics of the routed wires and the functional constraints
# The SDC is read again once the tree is propagated and annotated, as in the repair sessions.
source flow/common/parasitics.tcl
foreach corner_name {SS FF} {
  read_spef -corner $corner_name $::env(SPEF)
}
set ::clock_tree_built 1
source flow/common/flow_sdc.tcl
set_propagated_clock [all_clocks]
source flow/common/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# A master's footprint: its name without the threshold-voltage flavour
# The kit draws the LVT, RVT and SLVT flavours of a cell alike, pins included, so a swap between them
# needs no new placement or routing.
proc footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} name
  return $name
}

# Each net's pins, their places and their cells' footprints, to find the nets that the repair touched
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[footprint [[$inst getMaster] getName]]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Shapes of a net's wires as {layer xmin ymin xmax ymax}, a via as a box on both its layers
proc wire_boxes {wire} {
  set boxes {}
  set itr [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $itr $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] \
        [odb::dbShape_yMax $shape]]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend boxes [list [$layer getName] {*}$box]
        }
      } else {
        lappend boxes [list [[odb::dbShape_getTechLayer $shape] getName] {*}$box]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $boxes
}

# Nets whose kept wires lie over a signal pin of the given cells on M1 or M2
# A net qualifies as a candidate when its pins' box, widened by 5 um for detours, meets the cell.
proc covering_nets {block insts} {
  set pin_boxes {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend pin_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widen [expr {5 * [$block getDbUnitsPerMicron]}]
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set term_box [$net getTermBBox]
    set candidate 0
    foreach pin $pin_boxes {
      lassign $pin pin_net x1 y1 x2 y2
      if {$pin_net ne $net && $x1 <= [$term_box xMax] + $widen && $x2 >= [$term_box xMin] - $widen
          && $y1 <= [$term_box yMax] + $widen && $y2 >= [$term_box yMin] - $widen} {
        set candidate 1
        break
      }
    }
    if {!$candidate} {
      continue
    }
    foreach shape [wire_boxes [$net getWire]] {
      lassign $shape layer sx1 sy1 sx2 sy2
      if {$layer ni {M1 M2}} {
        continue
      }
      foreach pin $pin_boxes {
        lassign $pin pin_net x1 y1 x2 y2
        if {$pin_net ne $net && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          dict set found [$net getName] $net
        }
      }
    }
  }
  return [dict values $found]
}

# Pairs of signal nets in the router's short markers
proc shorted_nets {block file_name} {
  if {![file exists $file_name]} {
    error "eco_mend: the router's markers $file_name are missing"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  set found [dict create]
  foreach {match type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    if {$type ne "Short"} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set found $name $net
        }
      }
    }
  }
  return [dict values $found]
}

proc limit_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc worst_slack {side corner_name} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner_name -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set signatures_before [net_signatures $block]
puts $report [format "before: setup SS %s ps, hold FF %s ps, slew and capacitance misses %s" \
  [worst_slack max SS] [worst_slack min FF] [join [limit_misses] " / "]]
report_check_types -max_slew -max_capacitance -violators

# Repair slew misses at their drivers
# repair_design finds such a pin on the routed wires but changes nothing there (3 nets "repaired", no
# cell resized or added, in a trial on run rel11-release2's ECO database), since it judges the nets
# that it repairs on its own estimates (EST-0027); the ECO's repair sessions left place4642/Y so.
# Each driver of a pin over the limit therefore takes the first master, in the order below, whose
# slew on the same extracted wire is under 95% of the limit, a margin for wires that are routed again:
# first a faster flavour of the same cell, which keeps its place and wires, then a stronger cell of
# its family and flavour, which is placed and routed again. In a trial on the same database,
# place4642 as BUFx3 (LVT) was routed again with 11 cut spacing markers on V6 that the router's two
# passes left, while BUFx2 in SLVT reads 278.8 ps against 323.7.
set mend_slew_target 0.95
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
      lappend pins [list $name $limit]
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco_mend: read [llength $pins] slew violators from the report, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}
proc drive_masters {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master_name -> family flavour]} {
    return {}
  }
  set faster [dict get {R {L SL} L {SL} SL {}} $flavour]
  set candidates [lmap other $faster {expr {"[footprint $master_name]_ASAP7_75t_$other"}}]
  set stronger {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name]} {
      continue
    }
    dict set stronger $name [get_property $cell area]
  }
  lappend candidates {*}[dict keys [lsort -real -stride 2 -index 1 $stronger]]
  return [lmap name $candidates {
    set barred 0
    foreach pattern $::env(REPAIR_DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    expr {$barred || ![llength [get_lib_cells -quiet */$name]] ? [continue] : $name}
  }]
}
remove_fillers
foreach violator [slew_violators] {
  lassign $violator pin_name limit
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set inst [get_cells -of_objects $pin]
  set inst_name [get_name $inst]
  set master_before [get_name [get_lib_cells -of_objects $inst]]
  set area_before [get_property [lindex [get_lib_cells -of_objects $inst] 0] area]
  set done 0
  foreach master [drive_masters $master_before] {
    if {[footprint $master] ne [footprint $master_before]
        && [get_property [lindex [get_lib_cells */$master] 0] area] <= $area_before} {
      continue
    }
    replace_cell $inst_name $master
    if {[get_property $pin slew_max] < $mend_slew_target * $limit} {
      set done 1
      break
    }
  }
  puts $report [format "slew miss at %s: driver %s %s -> %s, slew now %.1f ps%s" $pin_name $inst_name \
    $master_before [get_name [get_lib_cells -of_objects $inst]] [get_property $pin slew_max] \
    [expr {$done ? "" : ", above the target"}]]
}
puts $report [format "after the driver repairs, on the extracted wires: setup SS %s ps, hold FF %s ps, slew and capacitance misses %s" \
  [worst_slack max SS] [worst_slack min FF] [join [limit_misses] " / "]]

# Place only the new and resized cells, with a site of room on either side (eco_repair.tcl)
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $masters_before $name]
      && [footprint [lindex [dict get $masters_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
adopt_fenced_cells eco_mend
if {[llength $changed_insts]} {
  set_placement_padding -instances [lmap inst $changed_insts {$inst getName}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed_insts {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    puts $report "resized $name [lindex [dict get $masters_before $name] 0] -> [[$inst getMaster] getName]"
  } else {
    puts $report "added $name [[$inst getMaster] getName]"
  }
}

# Nets to route again
set reroute [dict create]
set signatures_after [net_signatures $block]
dict for {name pins} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    dict set reroute $name "pins changed"
  }
}
set shorted [shorted_nets $block $::env(MARKERS)]
puts $report "signal nets in the ECO route's short markers: [llength $shorted]"
set checked_insts $changed_insts
foreach net $shorted {
  dict set reroute [$net getName] "short in the ECO route"
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend checked_insts [$iterm getInst]
    }
  }
}
foreach net [covering_nets $block [lsort -unique $checked_insts]] {
  if {![dict exists $reroute [$net getName]]} {
    dict set reroute [$net getName] "kept wire over a pin of a mended cell"
  }
}
dict for {name reason} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "reroute $name ($reason)"
}
puts "eco_mend: [llength $changed_insts] cells placed, [dict size $reroute] nets to route again"

if {[dict size $reroute]} {
  # Fill every row gap again, as the route stage does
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

  # Guides for the nets without wires
  # Global routing of the whole level gives every net guides; those of nets that keep their wires are
  # dropped, for the reason given in eco_route.tcl.
  file delete -force $::env(BUILD)/reports/eco_mend_congestion.rpt
  global_route -congestion_report_file $::env(BUILD)/reports/eco_mend_congestion.rpt -congestion_iterations 10 \
    -allow_congestion
  if {[file exists $::env(BUILD)/reports/eco_mend_congestion.rpt]
      && [file size $::env(BUILD)/reports/eco_mend_congestion.rpt] > 0} {
    puts $report "global routing left overflow, listed in eco_mend_congestion.rpt"
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }

  # Passes 0 and 1, as in eco_route.tcl
  set start [clock seconds]
  detailed_route -output_drc $::env(BUILD)/reports/eco_mend_drc.rpt -verbose 1 -droute_end_iter 1
  set violations [detailed_route_num_drvs]
  set left [shorted_nets $block $::env(BUILD)/reports/eco_mend_drc.rpt]
  puts $report [format "detailed route: %d violations left, %.1f minutes" $violations \
    [expr {([clock seconds] - $start) / 60.0}]]
  puts $report "signal nets in short markers after routing: [llength $left]: [lmap net $left {$net getName}]"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      error "eco_mend: net [$net getName] is still without wires"
    }
  }
} else {
  puts $report "nothing to route again"
}

check_placement -verbose
global_connect
check_antennas -report_file $::env(BUILD)/reports/eco_mend_antennas.rpt
close $report
write_db $::env(OUT_DB)
