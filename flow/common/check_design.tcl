# Constraint, macro and supply checks of a placed level

source flow/common/load_platform.tcl
source flow/$::env(LEVEL)/settings.tcl

read_db $::env(IN_DB)
set mode $::env(MODE)
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$::env(LEVEL).$mode.sdc"}]
set block [ord::get_db_block]
set failures 0

# Tell whether a register's clock comes through a clock gate whose enable or test enable is held at 1
# odb keeps the escapes of bus brackets that OpenSTA leaves out of its names.
proc behind_held_gate {block inst_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL"} {
    return 0
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match ICG* $master_name]} {
      foreach enable {SE ENA} {
        set pin [get_pins [string map {[ \\[ ] \\]} [$source getName]]/$enable]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
          return 1
        }
      }
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Tell whether every register that feeds a data pin sits behind such a gate
proc fed_by_held_gates {block pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    return 0
  }
  set sources [get_fanin -to $pin -startpoints_only -only_cells -flat]
  if {![llength $sources]} {
    return 0
  }
  foreach source $sources {
    if {![behind_held_gate $block [get_full_name $source]]} {
      return 0
    }
  }
  return 1
}

# Find unconstrained endpoints, unclocked registers and missing port delays
# OpenSTA passes no edge through a clock gate whose enable or test enable is held at 1, as the test
# enable is in shift mode, so the registers behind it, and the pins that only they feed, read as
# untimed here although sign-off times them. Those are counted apart, and every other finding fails.
sta::redirect_string_begin
check_setup -verbose
set findings {}
set excused 0
set heading ""
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]
      || [regexp {^\s+([^/\s]+)$} $line -> pin_name]} {
    set name [expr {[info exists inst_name] ? "$inst_name/$pin_name" : $pin_name}]
    if {([info exists inst_name] && [behind_held_gate $block $inst_name]) || [fed_by_held_gates $block $name]} {
      unset -nocomplain inst_name
      incr excused
      continue
    }
    unset -nocomplain inst_name
    if {$heading ne ""} {
      lappend findings $heading
      set heading ""
    }
    lappend findings $line
  } elseif {[string trim $line] ne ""} {
    set heading $line
    if {![regexp {unconstrained|unclocked} $line]} {
      lappend findings $line
      set heading ""
    }
  }
}
if {$excused} {
  puts "check: note $mode has $excused register pins or ports behind or fed from a clock gate held open, untimed by OpenSTA"
}
if {![llength $findings]} {
  puts "check: $mode check_setup is clean"
} else {
  puts [join [lrange $findings 0 40] "\n"]
  puts "check: FAIL $mode check_setup reports the items above"
  incr failures
}

# Count unconstrained data paths
# Paths that end on a clock pin carry the ideal clock as data until the tree is built, and are left out.
set unconstrained {}
if {"unconstrained" in [sta::path_group_names]} {
  foreach path_end [find_timing_paths -unconstrained -path_delay max -path_group unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_clock]} {
      continue
    }
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0 && ([behind_held_gate $block [string range $name 0 $slash-1]] || [fed_by_held_gates $block $name])} {
      continue
    }
    lappend unconstrained $name
  }
}
if {![llength $unconstrained]} {
  puts "check: $mode report_checks shows no unconstrained data path"
} else {
  puts "check: FAIL $mode report_checks shows [llength $unconstrained] unconstrained data paths, to [lrange $unconstrained 0 9]"
  incr failures
}

if {$mode eq "func"} {
  # Check that macros are placed, legal, oriented R0 or MY and apart
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {![$inst isPlaced]} {
      lappend problems "not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
      if {[$box overlaps [$other getBBox]] && [[$box intersect [$other getBBox]] area] > 0} {
        lappend problems "overlaps [$other getName]"
      }
    }
    if {[llength $problems]} {
      puts "check: FAIL macro $name: [join $problems {, }]"
      incr failures
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros checked"

  # Check that every supply pin is on a net and that each grid is whole
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$floating < 10} {
          puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr floating
      }
    }
  }
  if {$floating} {
    puts "check: FAIL $floating supply pins are on no net"
    incr failures
  } else {
    puts "check: every supply pin is on a net"
  }
  # Check the cells' own connections only once they are legal, since global placement leaves them off the rows
  set grid_options {}
  if {[catch {check_placement}]} {
    puts "check: placement is not legal yet, so the grids are checked without the cells"
    set grid_options -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      puts "check: FAIL $net grid: $message"
      incr failures
    } else {
      puts "check: $net grid is whole"
    }
  }
}

if {$failures} {
  puts "check: FAIL $::env(LEVEL) $mode, $failures items"
  exit 1
}
puts "check: PASS $::env(LEVEL) $mode"
