# Post-route ECO: routing of the nets that the repair sessions left without wires

# Usage: LEVEL=dpdc_chan BUILD=... IN_DB=... OUT_DB=... REPORT=... openroad eco_route.tcl
# The detailed router keeps every net that still has its wires: with routed nets in the database it
# starts in incremental mode, whose first three passes route only the nets without wires, and its
# later passes mend any violation that is left.

source flow/common/load_platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Fill every row gap before routing, as the route stage does
# The repair sessions take the fill out to place their cells.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect

# Count the signal nets with two pins or more and no wires
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# List the signal nets of the router's markers that involve no clock net
# The clock nets carry the tree's non-default rule, and their markers are that rule's doubled spacing
# (runs/eco-markers.rst).
proc signal_violation_nets {block file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set found {}
  foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    set signals {}
    set clocked 0
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        set clocked 1
      } elseif {[$net getSigType] eq "SIGNAL"} {
        lappend signals $net
      }
    }
    if {!$clocked} {
      foreach net $signals {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

set report [open $::env(REPORT) w]
set to_route [unrouted_nets $block]
puts "eco_route: [llength $to_route] nets without wires"
puts $report "ECO routing of $level on [file tail $::env(IN_DB)]"
puts $report "nets without wires before routing: [llength $to_route]"
if {[llength $to_route]} {
  # Drop the guides of every net that keeps its wires
  # The track assigner lays out every net that has guides, and its segments of a routed net then short
  # against that net's own wires (200,000 violations on the partition), which the incremental passes,
  # skipping routed nets, never clear.
  # The guides are kept aside, so that a net in a marker can be routed again later.
  set saved_guides {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      foreach guide [$net getGuides] {
        dict lappend saved_guides [$net getName] [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isCongested]]
      }
      $net clearGuides
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
  set start [clock seconds]
  # Stop after passes 0 and 1
  # Read back from a routed database, the router marks places that its own full run had left clean,
  # and its later passes never clear them (11 passes in a trial): 45 on the partition and 115 at the
  # top of release 1.0, each a clock net closer than its tree rule's 0.036 um to a rail, a wire or a
  # buffer on M1 or M2, and no closer than the kit allows, and about 2,420 at the top of release 1.1,
  # whose gated subtrees carry the rule on many more nets. Pass 0 routes the nets without wires. The
  # router counts the limit inclusively, and in both runs of the top of run rel11-release2 its pass 2
  # stopped with DRT-1231 on the SE pin of an untouched flop, so the limit is 1. Sign-off's routing and
  # DRC checks judge the result.
  # Route every net again where the router stops on a pin without an access point
  # It stopped so (DRT-1231) on the SE pin of a flop far from any change in the partition's release
  # build of release 1.1. Removing that flop's wires and routing again left markers between signal
  # nets, so the whole level is routed again instead, as below.
  set stopped [catch {detailed_route -output_drc $::env(BUILD)/reports/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter 1} message]
  if {$stopped} {
    puts "eco_route: the router stopped ($message)"
    puts $report "incremental routing stopped: $message"
    set nets {}
  } else {
    set violations [detailed_route_num_drvs]

    # List the signal nets of markers that no clock rule explains
    # Such a marker can be a real short, as a new hold buffer's output pin under a kept wire was on the
    # partition of release 1.1. The level is not routed again for it, since the full route from the
    # ECO's database kept the clock-rule markers at the top through every pass (run rel11-release2),
    # and sign-off's routing, DRC and LVS checks fail on a real fault.
    set nets [signal_violation_nets $block $::env(BUILD)/reports/eco_route_drc.rpt]
    puts "eco_route: [llength $nets] signal nets in markers that no clock rule explains: [lmap net $nets {$net getName}]"
    puts $report "signal nets in markers after the incremental passes: [llength $nets]: [lmap net $nets {$net getName}]"
  }
  if {$stopped} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![llength [$net getGuides]] && [dict exists $saved_guides [$net getName]]} {
        foreach guide [dict get $saved_guides [$net getName]] {
          odb::dbGuide_create $net {*}$guide
        }
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # The router keeps the pass limit of the first run in the session, so the full count is given.
    detailed_route -output_drc $::env(BUILD)/reports/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
    set violations [detailed_route_num_drvs]
    set nets [signal_violation_nets $block $::env(BUILD)/reports/eco_route_drc.rpt]
    puts "eco_route: the level routed again from its guides, $violations violations left"
    puts $report "level routed again from its guides: $violations violations, [llength $nets] signal nets in markers"
  }
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  puts $report [format "detailed route: %d violations left, %.1f minutes" $violations $minutes]
  puts "eco_route: $violations violations left by the router"
  set left [unrouted_nets $block]
  puts $report "nets without wires after routing: [llength $left]"
  if {[llength $left]} {
    error "eco_route: [llength $left] nets are still without wires, first [lindex $left 0]"
  }
} else {
  puts $report "detailed route: not run, since every net kept its wires"
}

check_placement -verbose
global_connect
check_antennas -report_file $::env(BUILD)/reports/eco_antennas.rpt
close $report

write_db $::env(OUT_DB)
