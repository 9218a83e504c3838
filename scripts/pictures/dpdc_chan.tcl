# dpdc_chan layout picture

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(OUT_DIR)
read_picture_db dpdc_chan

gui::show {
  set block [ord::get_db_block]
  gui::fit

  # Show the M5 straps and no other wires
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M5" color "#a03030"
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Highlight cells and whole clock trees
  # The gated branch is traced first, so clk_orx keeps only its ungated registers.
  set cells [highlight_cells $block 7]
  puts "pictures: $cells logic cells"
  highlight_clock_tree $block gated_clk 8 true
  highlight_clock_tree $block clk_orx 12 true
  highlight_clock_tree $block clk_dfe 10 true
  puts "pictures: [count_untraced_clock_nets $block] clock nets outside the three trees, not drawn"

  # Mark the signal pins
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins [$bterm getBBox]
    }
  }
  mark_pins $pins "#ffffff" 5
  puts "pictures: [llength $pins] signal pins"

  # Save the picture
  set die [$block getDieArea]
  set title [format "dpdc_chan %s, die %.3f x %.3f um" [file tail $::env(IN_DB)] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set legend [list \
    $group_color(7) "logic cells" \
    "#a03030" "M5 power straps" \
    "#ffffff" "signal pins" \
    $group_color(8) "gated_clk tree (gated clk_orx)" \
    $group_color(12) "clk_orx tree, ungated" \
    $group_color(10) "clk_dfe tree"]
  save_picture [file join $out_dir dpdc_chan_final.png] 1000 $title $legend
  puts "pictures: caption dpdc_chan: logic cells (blue), M5 power straps (red), signal pins\
(white), and the whole clock trees of gated_clk (orange), ungated clk_orx (pink) and clk_dfe\
(lime). Signal routing, rails and fill are not drawn."
} false
