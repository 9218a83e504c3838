# Clock-gate timing views

# Read a sequential view with the clock gates' falling arc unconditioned
# The kit's ICG falling arc carries the condition (ENA) + (!ENA * SE), and OpenSTA then passes no
# clock edge through a gate whose ENA or SE is held at 1. With test_mode held in shift mode every
# gated register would go untimed. Sign-off times them, so every own timing session reads this copy.
# The copy is renamed into place, because sessions running side by side write the same file.
proc read_gate_liberty {source_file args} {
  set copy_dir [expr {[info exists ::env(GATE_LIBERTY_DIR)] ? $::env(GATE_LIBERTY_DIR) : "build/gate_liberty"}]
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $source_file]
  set file [open $source_file]
  set text [read $file]
  close $file
  set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$gates == 0} {
    error "gate_views: no clock-gate condition found in $source_file"
  }
  set temporary $copy.[pid]
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $copy
  read_liberty {*}$args $copy
}

# Tell whether a clock pin is reached through a clock gate
# Nets are looked up once each, since many registers share a leaf net.
proc behind_clock_gate {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set name [get_full_name $net]
  if {[info exists ::gated_nets($name)]} {
    return $::gated_nets($name)
  }
  set gated 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set gated [behind_clock_gate [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set ::gated_nets($name) $gated
  return $gated
}

# Count registers behind clock gates and those of them that a clock edge reaches
# Every gated register is clocked on the rising edge. A gate that passes no edge leaves its rising
# arrival at -INF, although the clock itself is still listed on the pin.
proc gated_register_counts {} {
  array unset ::gated_nets
  set behind 0
  set timed 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[behind_clock_gate $pin]} {
      incr behind
      if {![string match *INF* [get_property $pin arrival_max_rise]]} {
        incr timed
      }
    }
  }
  return [list $behind $timed]
}
