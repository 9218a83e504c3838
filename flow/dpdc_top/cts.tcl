# dpdc_top clock tree

source flow/common/load_corners.tcl
source flow/common/scan_cells.tcl
source flow/common/scan_chains.tcl
source flow/dpdc_top/settings.tcl
source flow/dpdc_top/fences.tcl

# Read the SRAM and partition views at both corners
# The SRAMs have a typical view only, which serves both.
foreach corner_name {SS FF} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner_name [string map [list CORNER $corner_name] $lib]
  }
}

read_db $::env(IN_DB)
source flow/common/flow_sdc.tcl
source flow/common/parasitics.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM and partition clock pins off the clock nets
# The tree builder would put them on a macro tree of their own, clocked well apart from the
# registers, and it would read the partitions' placed views as 11 ns of insertion delay. The SRAMs
# are hung on the register tree after it is built, and the partitions get branches of their own.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_names} {
      continue
    }
    if {[[$inst getMaster] getName] eq "dpdc_chan"} {
      dict lappend partition_pins [$net getName] $iterm
    } else {
      dict lappend sram_pins [$net getName] $iterm
    }
    $iterm disconnect
  }
}

# Take the SRAM gates off the clock nets too
# With its gates on the register tree, the tree builder clocked the SRAM gates on an early branch of
# their own (run rel11-cts). They are hung on the register tree after it is built, as the register
# files' write clocks are, and take the stronger ICGx3, since an ICGx1 needed 190 ps at SS to charge
# the SRAM's clock pin.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro || $net eq "NULL" || [$net getName] ni $clock_names} {
    continue
  }
  $inst swapMaster $gate_master
  dict lappend sram_pins [$net getName] $clock_iterm
  $clock_iterm disconnect
}
dict for {clock pins} $sram_pins {
  puts "cts: [llength $pins] SRAM and SRAM gate clock pins of $clock taken off the tree"
}

# Give a pin's centre in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each clock gate beside what it clocks
# A macro's gate goes to the macro's clock pin, so its gated net is a short stub and the macro is
# clocked a gate delay after the flops of its leaf. A bank's gate goes to the middle of its flops.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  set macro_pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend sinks $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins]} {
    lassign [pin_centre [lindex $macro_pins 0]] x y
  } else {
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  $inst setLocation $x $y
  incr gate_count
}
puts "cts: $gate_count clock gates moved beside their macro pins or flops"
adopt_fenced_cells cts
detailed_placement
estimate_parasitics -placement

# Build the register trees
# Branch points that fall on the SRAM rows are left there for the legalizer to move a few microns.
# The obstruction-aware builder moved them up to 150 um away instead, which put 130 ps of skew on
# clk_dfe.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -repair_clock_nets -no_obstruction_aware
set_propagated_clock [all_clocks]
adopt_fenced_cells cts
detailed_placement
estimate_parasitics -placement

# Tell whether a clock net lies behind a clock gate
proc behind_gate {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Give each SRAM clock pin a leaf buffer of its own beside the nearest leaf of its clock
# A leaf net is one that a clock buffer drives and that reaches a register's clock pin. The new buffer
# hangs on the same net as that leaf's buffer, so the SRAM is clocked with the leaf's flops. A pin of
# 25 fF on the leaf net itself made that leaf's flops up to 100 ps late. Leaves behind a gate are
# left out, or the SRAM would be clocked only when that gate opens (u_buf9 under a gate of u_pair4
# in run rel11-cts).
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers || [behind_gate $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_storage_cell [[$inst getMaster] getName]]} {
      dict lappend leaves [clock_port $inst] [list $net {*}[[$driver getInst] getLocation]]
      break
    }
  }
}
dict for {clock pins} $sram_pins {
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    set nearest ""
    set best 1e12
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "cts: %s beside %s on %s, %.1f um from its buffer" $pin_name [$leaf_buffer getName] \
      [$parent getName] [expr {$best / double($dbu)}]]
  }
}
estimate_parasitics -placement

# Give the mean clock arrival at SS over a list of pins, in ps
proc mean_pin_arrival {clock pin_names} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach name $pin_names {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times $clock SS]]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# Give the mean latency of a clock's own registers at SS, in ps
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means SS]]
}

# Give the name of the cell that drives a pin's net
# insert_buffer may add a number to the name that it is given, so new buffers are found this way.
proc driver_name {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Put one more delay buffer between a clock port and the head pins of one of its branches
# The buffer goes beside the port, and its input pin becomes the branch's new head.
proc delay_branch {clock head name} {
  global block dbu clock_delay_buffer
  set core [$block getCoreArea]
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $head] -location [list $x $y] \
    -buffer_name $name
  estimate_parasitics -placement
  return "[driver_name [lindex $head 0]]/A"
}

# Lift each clock gate toward the mean of its clock's ungated registers
# The tree builder leaves each gate at a leaf of the register tree, so the gate's flops follow through
# the gate and a subtree of their own, 80 to 90 ps after the flops of that leaf at SS (run rel11-cts).
# Each gate's clock pin moves to the net above its driver as far as that brings the mean of its sinks
# nearer to the ungated registers' mean. Lifting the leaf buffers as well made the spread worse, since
# the estimate leaves out the longer wire from the buffer above.
proc branch_sinks {head} {
  set output [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]
  set sinks {}
  set nets [list [[$head findITerm $output] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Give a pin's late arrival at SS in ps, or nothing for a pin that no clock reaches
# Falling-edge flops are measured on the fall, less half a period. At SS it comes 20 to 30 ps after
# the rise, and measured on the rise their banks took a delay buffer too many (run rel11-cts).
proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set edge rise
  set offset 0.0
  if {[regexp {^(SDFL|DFFL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      return ""
    }
    set edge fall
    set offset [expr {[get_property [lindex $clocks 0] period] / 2.0}]
  }
  set arrival [get_property $pin arrival_max_$edge]
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e5 ? $arrival - $offset : ""}]
}

proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""}]
}

# Find the gates
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# Take the mean of each clock's ungated registers
set gated {}
foreach gate $gates {
  foreach pin_name [branch_sinks $gate] {
    dict set gated $pin_name 1
  }
}
set ungated_arrivals {}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[dict exists $gated $pin_name] || [llength $clocks] != 1} {
    continue
  }
  dict lappend ungated_arrivals [get_name $clocks] [late_arrival $pin_name]
}
set targets {}
dict for {clock values} $ungated_arrivals {
  if {[mean $values] ne ""} {
    dict set targets $clock [mean $values]
  }
}

# Lift the gates
set lifted 0
set lifts {}
foreach head $gates {
  set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
  set input_pin "[$head getName]/$input"
  set clocks [get_property [get_pins $input_pin] clocks]
  if {[llength $clocks] != 1 || ![dict exists $targets [get_name $clocks]]} {
    continue
  }
  set sink_mean [mean [lmap pin_name [branch_sinks $head] {late_arrival $pin_name}]]
  set head_arrival [late_arrival $input_pin]
  if {$sink_mean eq "" || $head_arrival eq ""} {
    continue
  }
  set late [expr {$sink_mean - [dict get $targets [get_name $clocks]]}]
  set net [[$head findITerm $input] getNet]
  set best_net $net
  set best_late $late
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set above [late_arrival "[[$driver getInst] getName]/A"]
    if {$above eq ""} {
      break
    }
    set gain [expr {$head_arrival - $above}]
    if {abs($late - $gain) < abs($best_late)} {
      set best_net $net
      set best_late [expr {$late - $gain}]
    }
  }
  if {$best_net ne [[$head findITerm $input] getNet]} {
    set original [[$head findITerm $input] getNet]
    [$head findITerm $input] disconnect
    [$head findITerm $input] connect $best_net
    lappend lifts [list $head $input $original $late [dict get $targets [get_name $clocks]]]
    incr lifted
  }
}
estimate_parasitics -placement
puts "cts: $lifted of [llength $gates] clock gates lifted toward the ungated registers' mean"

# Take back each lift that left the gate's flops further from the mean
# The gain is read at the input of the buffer above, which leaves out the wire from that buffer to
# the gate. On u_scheduler's weight gates that wire took 126 ps, and their flops became the latest
# of clk_dfe (release build of release 1.1).
set reverted 0
foreach lift $lifts {
  lassign $lift head input original late target
  set now [mean [lmap pin_name [branch_sinks $head] {late_arrival $pin_name}]]
  if {$now ne "" && abs($now - $target) > abs($late)} {
    [$head findITerm $input] disconnect
    [$head findITerm $input] connect $original
    incr reverted
  }
}
estimate_parasitics -placement
puts "cts: $reverted of $lifted lifts taken back"
dict for {clock target} $targets {
  puts [format "cts: %s ungated registers at %.0f ps at SS before the lift" $clock $target]
}

# Delay the early branches of each register tree
# The register trees spread over 150 ps at SS even with the gates lifted (run rel11-cts), the latest
# being wide ungated banks such as the reference delay line. Each branch head whose sinks arrive more
# than half a delay buffer ahead of the latest heads' level gets delay buffers at its input, beside it.
# Lifting the late heads instead made the spread worse, since the estimate leaves out the longer wire
# from the buffer above, while a delay buffer beside a head adds a known delay.
set heads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    set output GCLK
  } elseif {[string match BUF* $master_name]} {
    set output Y
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([is_storage_cell [$load_master getName]] || [$load_master isBlock])} {
      lappend heads $inst
      break
    }
  }
}
set head_means {}
foreach head $heads {
  set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
  set clocks [get_property [get_pins "[$head getName]/$input"] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
  set sinks {}
  foreach iterm [[[$head findITerm $output] getNet] getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([is_storage_cell [$load_master getName]] || [$load_master isBlock])} {
      lappend sinks [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[mean $sinks] ne ""} {
    dict lappend head_means [get_name $clocks] [list $head $input [mean $sinks]]
  }
}
set delayed 0
dict for {clock entries} $head_means {
  set means [lsort -real [lmap entry $entries {lindex $entry 2}]]
  set level [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]]
  foreach entry $entries {
    lassign $entry head input head_mean
    set count [expr {round(($level - $head_mean) / $clock_delay_step_ps)}]
    lassign [$head getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "[$head getName]/$input"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "[$head getName]_delay$i"
      incr delayed
    }
  }
  puts [format "cts: %s branch heads delayed toward %.0f ps at SS" $clock $level]
}
adopt_fenced_cells cts
detailed_placement
estimate_parasitics -placement
puts "cts: $delayed delay buffers ahead of early branch heads"

# Give each partition clock a branch of its own
# The branch root sits at the middle of the partition pins, with one buffer beside each pin. The
# partition's flops are then clocked by the pin's arrival plus the partition's own latency.
set clock_root_heads {}
dict for {clock pins} $partition_pins {
  set port_net [[$block findBTerm $clock] getNet]
  foreach net_load [$port_net getITerms] {
    if {[$net_load isInputSignal]} {
      dict lappend clock_root_heads $clock "[[$net_load getInst] getName]/[[$net_load getMTerm] getName]"
    }
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    $iterm connect $port_net
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set pin_names [lmap iterm $pins {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  estimate_parasitics -placement
  set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$port_net getName]] \
    -load_pins [get_pins $pin_names] -location [list $root_x $root_y] -buffer_name ${clock}_partition_root
  estimate_parasitics -placement
  dict set partition_heads $clock "[driver_name [lindex $pin_names 0]]/A"
  foreach iterm $pins name $pin_names {
    lassign [pin_centre $iterm] x y
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "[[$iterm getInst] getName]_${clock}_buffer"
    estimate_parasitics -placement
  }
  dict set partition_pin_names $clock $pin_names
}
adopt_fenced_cells cts
detailed_placement
estimate_parasitics -placement

# Balance each partition clock against the top's own registers
# The pins of a partition clock must lead the top's registers by the partition's own latency. Delay
# buffers go on whichever branch is early, one at a time, until the two agree within half a buffer.
# clk_orx also has a target for the pins, so that both land near a mean of 400 ps.
set step [expr {$clock_delay_step_ps / 2.0}]
dict for {clock pin_names} $partition_pin_names {
  set latency [dict get $partition_latency_ps $clock]
  set partition_head [dict get $partition_heads $clock]
  set register_head [dict get $clock_root_heads $clock]
  set count 0
  while {$count < 40} {
    set pins_at [mean_pin_arrival $clock $pin_names]
    set registers_at [register_mean $clock]
    if {[dict exists $partition_pin_target_ps $clock] && $pins_at < [dict get $partition_pin_target_ps $clock] - $step} {
      set partition_head [delay_branch $clock $partition_head ${clock}_partition_delay$count]
    } elseif {$registers_at - ($pins_at + $latency) > $step} {
      set partition_head [delay_branch $clock $partition_head ${clock}_partition_delay$count]
    } elseif {($pins_at + $latency) - $registers_at > $step} {
      set register_head [delay_branch $clock $register_head ${clock}_register_delay$count]
    } else {
      break
    }
    incr count
  }
  puts [format "cts: %s partition pins at %.0f ps, with %d ps inside at %.0f, top registers at %.0f, %d delay buffers" \
    $clock $pins_at $latency [expr {$pins_at + $latency}] $registers_at $count]
}
adopt_fenced_cells cts
detailed_placement
estimate_parasitics -placement

# Delay hclk to just ahead of the clk_dfe registers
# In shift mode one test clock drives all three ports, so each path between hclk and the other
# domains becomes a hold path across the difference of their trees, about 300 ps at SS. Routing
# takes about 30 ps from the placement estimate of the clk_dfe tree and little from the hclk delay
# chain. With hclk balanced to the estimate, shift-mode removal at the hclk reset synchronizer read
# +16.6 ps in the flow and -12.9 ps at sign-off (run top-route3), so hclk lands 30 ps ahead.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_head {}
foreach net_load [$hclk_net getITerms] {
  if {[$net_load isInputSignal]} {
    lappend hclk_head "[[$net_load getInst] getName]/[[$net_load getMTerm] getName]"
  }
}
set hclk_lead_ps 30
set target [expr {[register_mean clk_dfe] - $hclk_lead_ps}]
set count 0
while {$count < 40 && [register_mean hclk] < $target - $step} {
  set hclk_head [delay_branch hclk $hclk_head hclk_delay$count]
  incr count
}
puts [format "cts: hclk registers at %.0f ps, clk_dfe registers at %.0f, %d delay buffers" \
  [register_mean hclk] [register_mean clk_dfe] $count]
adopt_fenced_cells cts
detailed_placement
estimate_parasitics -placement

source flow/common/clock_report.tcl
write_clock_report $::env(BUILD)/reports/cts_clock_built.rpt cts

# Check that no register or partition flop is clocked later than the limit at SS
# A partition's flops count with the pin arrival plus the partition's own latency.
set late {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  lassign [::clock_arrival::measure $clock] name pins means
  set latest 0.0
  dict for {pin corners} $pins {
    set latest [expr {max($latest, [sta::time_sta_ui [dict get $corners SS]])}]
  }
  if {[dict exists $partition_pin_names $clock]} {
    set pins_at [expr {[mean_pin_arrival $clock [dict get $partition_pin_names $clock]] \
      + [dict get $partition_latency_ps $clock]}]
    set latest [expr {max($latest, $pins_at)}]
  }
  puts [format "cts: %s latest insertion %.0f ps at SS, limit %d ps" $clock $latest $max_insertion_ps]
  if {$latest > $max_insertion_ps} {
    lappend late $clock
  }
}
if {[llength $late]} {
  error "insertion delay of [join $late {, }] is over $max_insertion_ps ps"
}

# Read the SDC again so that the port budgets follow the tree
set ::clock_tree_built 1
source flow/common/flow_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
set cells_before [llength [$block getInsts]]
repair_timing -setup -hold -hold_margin $hold_margin_ps -verbose
adopt_fenced_cells cts
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair, $hold_buffers hold buffers"

write_clock_report $::env(BUILD)/reports/cts_clock.rpt cts
source flow/common/timing_report.tcl
write_timing_report $::env(BUILD)/reports/cts_timing.rpt cts
source flow/dpdc_top/enable_report.tcl
write_enable_report $::env(BUILD)/reports/cts_enables.rpt cts

write_db $::env(OUT_DB)
write_def $::env(BUILD)/4_cts.def
