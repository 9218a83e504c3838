# Hand-off views of a level

source flow/common/pins.tcl

# Settings and failures
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "handoff: FAIL $::level at $::corner: $text"
  exit 1
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "handoff: $text"
}

proc finite {value} {
  if {![string is double -strict $value] || [catch {expr {abs($value) < 1e6}} bounded]} {
    return 0
  }
  return $bounded
}

# Direction words of Liberty, LEF and Verilog
proc direction_of {word} {
  switch -- [string tolower $word] {
    input { return input }
    output - tristate { return output }
    inout - bidirect { return inout }
  }
  return [string tolower $word]
}

set level [setting LEVEL]
set corner [setting CORNER]
set views [setting VIEWS build/handoff/$level]
set report_file [setting REPORT build/checks/$level/handoff_views_$corner.rpt]
set platform_dir [setting PLATFORM_DIR]

# Interfaces of each level: name, mode, clock pin, one input and one output
# The ports and their clocks follow the groups of the interface description.
set level_interfaces {
  dpdc_chan {
    {ORx func clk_orx orx_data[0] {}}
    {control func clk_orx ctl_enable {}}
    {observation func clk_dfe obs_pop obs_data[0]}
    {scan shift clk_orx scan_in[0] scan_out[0]}
  }
  dpdc_top {
    {ORx func clk_orx orx_data[0] {}}
    {{DFE reference} func clk_dfe dfe_ref_data[0] dfe_tap_sel[0]}
    {{RF switch} func clk_dfe {} rfsw_sel[0]}
    {AHB func hclk ahb_haddr[0] ahb_hrdata[0]}
    {scan shift clk_orx scan_in[0] scan_out[0]}
  }
}
if {![dict exists $level_interfaces $level] || $corner ni {SS TT FF}} {
  stop "LEVEL must be dpdc_chan or dpdc_top and CORNER one of SS, TT and FF"
}
set interfaces [dict get $level_interfaces $level]

# Check that every input exists
set lef_file $views/$level.lef
set lib_file $views/${level}_$corner.lib
set netlist_file $views/$level.v
set sdc_files [dict create func $views/$level.func.sdc shift $views/$level.shift.sdc]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set cell_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
foreach file [list $lef_file $lib_file $netlist_file {*}[dict values $sdc_files] $tech_lef $cell_lef $cell_lib \
    flow/$level/pins.tsv flow/$level/settings.tcl] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
puts "handoff: $level at $corner from $views"

# Read the technology, the wrapper's flop and the level
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef_file
read_liberty $cell_lib
read_liberty $lib_file

# Collect the LEF pins
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop "$lef_file holds no macro $level"
}
set width [$master getWidth]
set height [$master getHeight]
set lef_directions {}
set lef_uses {}
set lef_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_directions $name [direction_of [$mterm getIoType]]
  dict set lef_uses $name [$mterm getSigType]
  dict set lef_shapes $name {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      dict lappend lef_shapes $name [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set supplies [dict keys [dict filter $lef_uses value POWER GROUND]]

# Collect the Liberty pins, bus members one by one
set lib_cells [get_lib_cells -quiet */$level]
if {[llength $lib_cells] != 1} {
  stop "$lib_file does not define the cell $level exactly once"
}
set lib_directions {}
foreach port [get_lib_pins -of_objects $lib_cells] {
  if {![$port is_bus]} {
    dict set lib_directions [get_name $port] [direction_of [get_property $port direction]]
  }
}

# Collect the netlist ports from the module header
# Every line from the module statement to the first blank line must be a port or a declaration.
proc read_netlist_ports {file_name module} {
  set channel [open $file_name r]
  set listed {}
  set declared {}
  set ranges {}
  set scalars {}
  set state search
  while {[gets $channel line] >= 0} {
    if {$state eq "search"} {
      if {[regexp "^module\\s+$module\\s*\\((.*)$" $line -> rest]} {
        set state list
        set line $rest
      } else {
        continue
      }
    }
    if {$state eq "list"} {
      set finished [regexp {^(.*)\);\s*$} $line -> line]
      foreach name [split $line ","] {
        if {[string trim $name] ne ""} {
          lappend listed [string trim $name]
        }
      }
      if {$finished} {
        set state declarations
      }
      continue
    }
    if {[string trim $line] eq ""} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;\s*$} $line -> direction msb lsb name]} {
      close $channel
      error "$file_name: line not understood in the header of $module: $line"
    }
    if {$msb eq ""} {
      dict set declared $name $direction
      lappend scalars $name
      continue
    }
    dict set ranges $name [list $msb $lsb]
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set declared "$name\[$bit\]" $direction
    }
  }
  close $channel
  if {$state ne "declarations"} {
    error "$file_name: no complete header of module $module"
  }
  foreach name $listed {
    if {![dict exists $declared $name] && ![dict exists $ranges $name]} {
      error "$file_name: port $name of $module has no declaration"
    }
  }
  foreach name [concat [dict keys $ranges] $scalars] {
    if {$name ni $listed} {
      error "$file_name: declaration of $name is not in the port list of $module"
    }
  }
  return [list $declared $ranges]
}
lassign [read_netlist_ports $netlist_file $level] netlist_directions netlist_ranges

# Compare the signal ports of the three views
set signal_ports [lsort -unique [concat [dict keys $lib_directions] [dict keys $lef_directions] \
  [dict keys $netlist_directions]]]
set signal_ports [lmap name $signal_ports {expr {$name in $supplies ? [continue] : $name}}]
set direction_counts {}
foreach name $signal_ports {
  set found {}
  foreach {view directions} [list Liberty $lib_directions LEF $lef_directions netlist $netlist_directions] {
    if {[dict exists $directions $name]} {
      dict set found $view [dict get $directions $name]
    }
  }
  set missing [lmap view {Liberty LEF netlist} {expr {[dict exists $found $view] ? [continue] : $view}}]
  if {[llength $missing]} {
    problem "port $name is missing from the [join $missing { and }]"
  } elseif {[llength [lsort -unique [dict values $found]]] != 1} {
    problem "port $name has directions [join [lmap {view direction} $found {string cat "$direction in the $view"}] {, }]"
  } else {
    dict incr direction_counts [dict get $found Liberty]
  }
}
puts "handoff: [llength $signal_ports] signal ports compared in Liberty, LEF and netlist"

# Find the edges that a pin's shapes touch
proc touched_edges {shapes} {
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    if {$x_min == 0} { lappend edges west }
    if {$x_max == $::width} { lappend edges east }
    if {$y_min == 0} { lappend edges south }
    if {$y_max == $::height} { lappend edges north }
  }
  return [lsort -unique $edges]
}

# Planned pin layers
# The top's pin and grid scripts name their layers in place (M4 on the west and east edges, M5 on the
# others, supplies on the M9 mesh), so the check carries them for a level whose settings have none.
source flow/$level/settings.tcl
foreach {name layer} {pin_layer_horizontal M4 pin_layer_vertical M5 supply_pin_layer M9} {
  if {![info exists $name]} {
    set $name $layer
  }
}
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
  north $pin_layer_vertical south $pin_layer_vertical]

# Check every signal pin against its planned edge and layer
set pin_edges [read_pin_edges flow/$level/pins.tsv]
set edge_counts {}
foreach name [dict keys $lef_directions] {
  if {$name in $supplies} {
    continue
  }
  set planned [port_edge $pin_edges $name]
  set shapes [dict get $lef_shapes $name]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set edges [touched_edges $shapes]
  if {$planned eq ""} {
    problem "port $name has no edge in flow/$level/pins.tsv"
    continue
  }
  set layer [dict get $edge_layers $planned]
  if {![llength $shapes]} {
    problem "port $name has no shape in the LEF"
  } elseif {$edges ne [list $planned]} {
    set where [expr {[llength $edges] ? "on the [join $edges { and }] edge" : "on no edge"}]
    problem "port $name is $where, planned $planned"
  } elseif {$layers ne [list $layer]} {
    problem "port $name is on [join $layers { and }], planned $layer on the $planned edge"
  } else {
    dict incr edge_counts $planned
  }
}
puts "handoff: pins on their planned edge and layer:\
  [join [lmap {edge count} $edge_counts {string cat "$count $edge"}] {, }]"

# Check the supply pins
set supply_lines {}
foreach use {POWER GROUND} {
  if {![llength [dict keys [dict filter $lef_uses value $use]]]} {
    problem "the LEF has no $use pin"
  }
}
foreach name $supplies {
  set shapes [dict get $lef_shapes $name]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set direction [dict get $lef_directions $name]
  if {$direction ne "inout"} {
    problem "supply $name is $direction in the LEF, not inout"
  }
  if {$layers ne [list $supply_pin_layer]} {
    problem "supply $name is on [join $layers { and }], planned $supply_pin_layer"
  }
  set others [lmap {view directions} [list Liberty $lib_directions netlist $netlist_directions] \
    {expr {[dict exists $directions $name] ? "$view [dict get $directions $name]" : [continue]}}]
  lappend supply_lines [format "  %-6s %-7s %-6s %4d shapes on %-8s %s" $name [dict get $lef_uses $name] \
    $direction [llength $shapes] [join $layers ,] [expr {[llength $others] ? "also in [join $others {, }]" : ""}]]
}
puts "handoff: supplies [join $supplies {, }] on $supply_pin_layer"

# Read the clocks of each mode from the level's constraints
proc read_clocks {file_name} {
  set clocks {}
  set channel [open $file_name r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*create_clock\s} $line]} {
      continue
    }
    if {![regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} \
        $line -> name period ports]} {
      close $channel
      error "$file_name: clock not understood: $line"
    }
    lappend clocks [list $name $period $ports]
  }
  close $channel
  if {![llength $clocks]} {
    error "$file_name: no clock"
  }
  return $clocks
}
set mode_clocks {}
set clock_pins {}
dict for {mode file_name} $sdc_files {
  dict set mode_clocks $mode [read_clocks $file_name]
  foreach clock [dict get $mode_clocks $mode] {
    lappend clock_pins {*}[lindex $clock 2]
  }
}
set clock_pins [lsort -unique $clock_pins]
foreach pin $clock_pins {
  if {![dict exists $lib_directions $pin]} {
    stop "clock port $pin of the constraints is not a pin of the Liberty cell"
  }
}

# Write the wrapper
# A flop launches into each interface input and another captures each interface output. Every other
# input of the level is left open.
set wrapper_file [file rootname $report_file].wrapper.v
set buses {}
set connections [lmap pin $clock_pins {string cat ".$pin\($pin\)"}]
set cells {}
set index 0
foreach interface $interfaces {
  lassign $interface name mode clock input output
  foreach {pin kind} [list $input launch $output capture] {
    if {$pin eq ""} {
      continue
    }
    if {![dict exists $netlist_directions $pin] || ![dict exists $lib_directions $pin]} {
      problem "$name: $pin is missing from the netlist or the Liberty, so it is not timed"
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
      dict set buses $bus [dict get $netlist_ranges $bus]
      set net "level_$bus\[$bit\]"
    } else {
      dict set buses $pin {}
      set net "level_$pin"
    }
    incr index
    if {$kind eq "launch"} {
      lappend cells "DFFHQNx1_ASAP7_75t_R launch_$index (.CLK($clock), .QN($net));"
    } else {
      lappend cells "DFFHQNx1_ASAP7_75t_R capture_$index (.CLK($clock), .D($net));"
    }
  }
}
set wrapper [open $wrapper_file w]
puts $wrapper "module handoff_wrapper ([join $clock_pins {, }]);"
foreach pin $clock_pins {
  puts $wrapper "  input $pin;"
}
dict for {bus range} $buses {
  if {[llength $range]} {
    puts $wrapper "  wire \[[join $range :]\] level_$bus;"
  } else {
    puts $wrapper "  wire level_$bus;"
  }
  lappend connections ".$bus\(level_$bus\)"
}
foreach cell $cells {
  puts $wrapper "  $cell"
}
puts $wrapper "  $level level ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_file
link_design handoff_wrapper

# Give the Liberty arcs between a clock pin and a port of the level
# Each arc is the clock pin, the role, the clock and data edges, and the early and late values in ps.
proc level_arcs {pin} {
  set arcs {}
  foreach clock $::clock_pins {
    foreach edge [get_timing_edges -from [get_pins level/$clock] -to [get_pins level/$pin]] {
      foreach arc [$edge timing_arcs] {
        set values [lmap value [$edge arc_delays $arc] {expr {$value * 1e12}}]
        lappend arcs [list $clock [$edge role] [$arc from_edge_name] [$arc to_edge_name] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
  }
  return $arcs
}

# Time the wrapper path through a port of the level
# Gives the slack in ps and the path's library time (check margin or clock-to-output delay) in ps.
proc wrapper_path {pin side} {
  set path_delay [expr {$side eq "setup" ? "max" : "min"}]
  if {[dict get $::lib_directions $pin] eq "input"} {
    set ends [find_timing_paths -to [get_pins level/$pin] -path_delay $path_delay]
  } else {
    set ends [find_timing_paths -through [get_pins level/$pin] -path_delay $path_delay]
  }
  if {[llength $ends] != 1} {
    return {}
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  if {[dict get $::lib_directions $pin] eq "input"} {
    set library_time [expr {[$path_end margin] * 1e12}]
  } else {
    set library_time [expr {[$path_end data_arrival_time] * 1e12}]
  }
  return [list $slack $library_time]
}

# Judge the arcs of each interface in its mode
# Clocks are propagated. With ideal clocks OpenSTA takes the block's own clock insertion, which the view
# carries as clock-tree-path arcs, out of every port arc, and the values would differ from the file.
# Setup arcs must be negative and hold arcs and output delays positive, because every port register's
# clock comes through the level's tree, which is longer than the port's wire.
set arc_lines {}
foreach mode {func shift} {
  if {[llength [all_clocks]]} {
    delete_clock [all_clocks]
  }
  foreach clock [dict get $mode_clocks $mode] {
    lassign $clock name period ports
    create_clock -name $name -period $period [get_ports $ports]
  }
  set_propagated_clock [all_clocks]
  foreach interface $interfaces {
    lassign $interface name interface_mode clock input output
    if {$interface_mode ne $mode} {
      continue
    }
    set checks {}
    if {$input ne ""} {
      lappend checks $input setup setup setup $input hold hold hold
    }
    if {$output ne ""} {
      lappend checks $output {Reg Clk to Q} setup {output late} $output {Reg Clk to Q} hold {output early}
    }
    foreach {pin role side label} $checks {
      if {![dict exists $lib_directions $pin] || ![dict exists $netlist_directions $pin]} {
        continue
      }
      set arcs [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact [level_arcs $pin] \
        $clock] $role]
      if {![llength $arcs]} {
        set others [lsort -unique [lmap arc [level_arcs $pin] {string cat "[lindex $arc 1] from [lindex $arc 0]"}]]
        problem "$name: $pin has no $label arc from $clock[expr {[llength $others] ? \
          ", the Liberty gives only [join $others {, }]" : ""}]"
        lappend arc_lines [format "  %-16s %-5s %-16s %-8s %-13s %s" $name $mode $pin $clock $label missing]
        continue
      }

      # Check each arc's value and sign
      set ok 1
      set values {}
      foreach arc $arcs {
        lassign $arc from_clock arc_role clock_edge data_edge early late
        set value [expr {$side eq "hold" ? $early : $late}]
        lappend values [format "%s/%s %.1f" $clock_edge $data_edge $value]
        if {![finite $value]} {
          problem "$name: $pin $label arc $clock_edge/$data_edge is not finite ($value)"
          set ok 0
        } elseif {($role eq "setup") == ($value >= 0)} {
          set sign [expr {$role eq "setup" ? "negative" : "positive"}]
          problem "$name: $pin $label arc $clock_edge/$data_edge is [format %.1f $value] ps, expected $sign"
          set ok 0
        }
      }

      # Check that the wrapper path is timed with one of these arcs
      set path [wrapper_path $pin $side]
      set slack_text untimed
      if {![llength $path] || ![finite [lindex $path 0]]} {
        problem "$name: the wrapper's $side path through $pin is not timed"
        set ok 0
      } else {
        lassign $path slack library_time
        set slack_text [format %.1f $slack]
        set matched 0
        foreach arc $arcs {
          set value [lindex $arc [expr {$side eq "hold" ? 4 : 5}]]
          if {[finite $library_time] && abs($value - $library_time) < 0.01} {
            set matched 1
          }
        }
        if {!$matched} {
          problem "$name: the wrapper's $side path through $pin takes [format %.2f $library_time] ps,\
            which is none of the Liberty arcs"
          set ok 0
        }
      }
      lappend arc_lines [format "  %-16s %-5s %-16s %-8s %-13s %-34s %9s  %s" $name $mode $pin $clock $label \
        [join $values ", "] $slack_text [expr {$ok ? "PASS" : "FAIL"}]]
      puts "handoff: $name $pin $label from $clock: [join $values {, }] ps, wrapper slack $slack_text ps"
    }
  }
}

# Write the report
set report [open $report_file w]
puts $report "Hand-off views of $level at $corner, as an integrator reads them"
puts $report "Views from $views: [file tail $lef_file], [file tail $lib_file], [file tail $netlist_file],\
  clocks of [file tail [dict get $sdc_files func]] and [file tail [dict get $sdc_files shift]]"
puts $report "Not read: GDS, SPEF, hold-buffer report"
puts $report ""
puts $report "Ports"
puts $report [format "  %d signal ports compared in Liberty, LEF and netlist, %d matched (%s)" \
  [llength $signal_ports] [tcl::mathop::+ 0 {*}[dict values $direction_counts]] \
  [join [lmap {direction count} $direction_counts {string cat "$count $direction"}] {, }]]
puts $report [format "  outline %.3f x %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
puts $report ""
puts $report "Pin plan, from flow/$level/pins.tsv"
puts $report [format "  %-6s %6s  %s" edge pins layer]
foreach edge {west north east south} {
  if {[dict exists $edge_counts $edge]} {
    puts $report [format "  %-6s %6d  %s" $edge [dict get $edge_counts $edge] [dict get $edge_layers $edge]]
  }
}
puts $report "Supplies"
foreach line $supply_lines {
  puts $report $line
}
puts $report ""
puts $report "Interface arcs at $corner in ps, clock edge/data edge and value, wrapper slack with propagated clocks"
puts $report "The wrapper's flops are clocked at the level's clock pin and the port registers behind the level's own\
  tree, so a negative hold slack here is expected and not judged."
puts $report [format "  %-16s %-5s %-16s %-8s %-13s %-34s %9s  %s" interface mode pin clock arc values slack result]
foreach line $arc_lines {
  puts $report $line
}
puts $report ""
if {[llength $problems]} {
  foreach text $problems {
    puts $report "FAIL $text"
  }
} else {
  puts $report "PASS"
}
close $report
puts "handoff: report $report_file"

if {[llength $problems]} {
  puts "handoff: FAIL $level at $corner, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
  exit 1
}
puts "handoff: PASS $level at $corner"
