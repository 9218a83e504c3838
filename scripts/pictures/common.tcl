# Layout picture helpers

# OpenROAD fixes the colors of its highlight groups, so the legend repeats them here. Each group is
# filled at about 40% opacity, so a dense group looks darker than its swatch. A later group is drawn
# over an earlier one.
array set group_color {
  7  "#0000ff"
  8  "#ffa500"
  10 "#bfff00"
  12 "#ffc0cb"
  15 "#40e0d0"
}

# Read the database and check its level
proc read_picture_db {level} {
  set db_file $::env(IN_DB)
  puts "pictures: $level from $db_file"
  if {![file exists $db_file]} {
    error "pictures: missing database $db_file"
  }
  read_db $db_file
  if {[[ord::get_db_block] getName] ne $level} {
    error "pictures: $db_file holds [[ord::get_db_block] getName], not $level"
  }
}

# Highlight the logic cells, leaving out fill, taps and macros
proc highlight_cells {block group} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      gui::highlight_inst [$inst getName] $group
      incr count
    }
  }
  return $count
}

# Mark pins with a small square each
# Pins are a fraction of a pixel wide, and the viewer leaves them out at this scale.
proc mark_pins {boxes color size} {
  foreach box $boxes {
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color $color -size $size "\u25a0"
  }
}

# Trace a clock tree from its root net through every cell that drives another clock net
# Nets that an earlier tree claimed stay with it, so a gated branch traced first keeps its own
# color. The trunks are the nets that feed a clock cell or a macro.
proc trace_clock_tree {block root_name} {
  global claimed_clock_nets
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "pictures: no clock net $root_name in [$block getName]"
  }
  set nets {}
  set trunks {}
  set queue [list $root]
  set claimed_clock_nets($root_name) 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set trunks [$net getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} {
          continue
        }
        dict set trunks [$net getName] 1
        if {![info exists claimed_clock_nets([$next getName])]} {
          set claimed_clock_nets([$next getName]) 1
          lappend queue $next
        }
      }
    }
  }
  return [list $nets $trunks]
}

# Highlight a clock tree's nets and the cells that drive them
# With leaves false, the nets that reach only registers are left out.
proc highlight_clock_tree {block root_name group leaves} {
  lassign [trace_clock_tree $block $root_name] nets trunks
  set drawn 0
  set cells 0
  foreach net $nets {
    if {!$leaves && ![dict exists $trunks [$net getName]]} {
      continue
    }
    gui::highlight_net [$net getName] $group
    incr drawn
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        gui::highlight_inst [[$iterm getInst] getName] $group
        incr cells
      }
    }
  }
  puts "pictures: $root_name tree of [llength $nets] nets and $cells cells, $drawn nets drawn"
}

# Count the clock nets that no tree claimed
proc count_untraced_clock_nets {block} {
  global claimed_clock_nets
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![info exists claimed_clock_nets([$net getName])]} {
      incr count
    }
  }
  return $count
}

# Save the layout and add a legend strip below it
# Each entry is a color and a label, laid out in as many columns as the width allows.
proc save_picture {file_name width title entries} {
  # Render the layout
  set layout_file [file rootname $file_name].layout.png
  save_image -width $width $layout_file
  if {![file exists $layout_file]} {
    error "pictures: save_image wrote no $layout_file"
  }

  # Size the strip
  set point_size [expr {$width >= 640 ? 13 : 11}]
  set row_height [expr {$point_size + 7}]
  set columns [expr {max(1, $width / 230)}]
  set column_width [expr {$width / $columns}]
  set rows [expr {([llength $entries] / 2 + $columns - 1) / $columns}]
  set height [expr {($rows + 1) * $row_height + 6}]

  # Draw the title row and one swatch and label per entry
  set draw [list -size ${width}x$height xc:black -font DejaVu-Sans -pointsize $point_size \
    -fill white -annotate +8+[expr {$row_height - 4}] $title]
  set index 0
  foreach {color label} $entries {
    set x [expr {8 + ($index % $columns) * $column_width}]
    set y [expr {(1 + $index / $columns) * $row_height + 3}]
    set side [expr {$point_size - 2}]
    set swatch "$x,[expr {$y + 3}] [expr {$x + $side}],[expr {$y + 3 + $side}]"
    lappend draw -fill $color -draw "rectangle $swatch"
    lappend draw -fill "#d0d0d0" -annotate +[expr {$x + $side + 6}]+[expr {$y + $point_size}] $label
    incr index
  }

  # Stack the strip under the layout
  # A palette of 256 colors holds the few blends of the highlights and keeps the files small. The
  # date chunks are left out, so the same database gives the same file.
  set comment "Generated by make pictures (scripts/pictures) from [file tail $::env(IN_DB)]"
  exec convert $layout_file ( {*}$draw ) -append -alpha off -depth 8 +dither -colors 256 \
    -set comment $comment -define png:exclude-chunks=date,time $file_name
  file delete $layout_file
  puts "pictures: wrote $file_name"
}
