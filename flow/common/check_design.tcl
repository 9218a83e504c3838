# Constraint, macro and supply checks of a placed level

source flow/common/load_platform.tcl
source flow/$::env(LEVEL)/settings.tcl

read_db $::env(IN_DB)
set mode $::env(MODE)
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$::env(LEVEL).$mode.sdc"}]
set block [ord::get_db_block]
set failures 0

# Count registers behind clock gates that the mode times
# With the kit's views the gates pass no edge while test_mode holds them open, so this shows that the
# session reads the gates' views as sign-off does.
lassign [gated_register_counts] gated timed
puts "check: $mode times $timed of $gated registers behind clock gates"
if {$timed < $gated} {
  puts "check: FAIL $mode leaves [expr {$gated - $timed}] registers behind clock gates untimed"
  incr failures
}

# Find unconstrained endpoints, unclocked registers and missing port delays
sta::redirect_string_begin
check_setup -verbose
set findings {}
set heading ""
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+\S+$} $line]} {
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
    lappend unconstrained [get_full_name $pin]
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
