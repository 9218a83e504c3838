# dpdc_top layout picture

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(OUT_DIR)
read_picture_db dpdc_top

gui::show {
  set block [ord::get_db_block]
  gui::fit

  # Show macros with their pins and the die ports, and no routing
  # Signal and power wires would cover the placement. M1 holds only cell pins and rails, and the
  # SRAM power pins on M4 and M5 are dimmed to gray.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M4" color "#606060"
  gui::set_display_controls "Layers/M5" color "#808080"
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Highlight cells and clock trunks
  set cells [highlight_cells $block 7]
  puts "pictures: $cells logic cells"
  highlight_clock_tree $block hclk 15 false
  highlight_clock_tree $block clk_orx 12 false
  highlight_clock_tree $block clk_dfe 10 false
  puts "pictures: [count_untraced_clock_nets $block] clock nets outside the three trees, not drawn"

  # Collect the signal pins of SRAMs and partitions
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [$iterm getBBox]
      }
    }
  }
  puts "pictures: [llength $pins] SRAM and partition signal pins"

  # Save the picture and the README size, with smaller pin marks in the latter
  set die [$block getDieArea]
  set title [format "dpdc_top %s, die %.1f x %.1f um" [file tail $::env(IN_DB)] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set legend [list \
    $group_color(7) "logic cells" \
    "#808080" "SRAM and partition outlines" \
    "#ffffff" "SRAM and partition signal pins" \
    $group_color(10) "clk_dfe tree to leaf buffers" \
    $group_color(12) "clk_orx tree to leaf buffers" \
    $group_color(15) "hclk tree to leaf buffers"]
  mark_pins $pins "#ffffff" 4
  save_picture [file join $out_dir dpdc_top_final.png] 800 $title $legend
  gui::clear_labels
  mark_pins $pins "#ffffff" 3
  save_picture [file join $out_dir dpdc_top_final_small.png] 480 $title $legend
  puts "pictures: caption dpdc_top: logic cells (blue), the 20 SRAMs and 4 partitions by outline\
(gray) and signal pins (white), and the clk_dfe, clk_orx and hclk trees up to their leaf buffers\
(lime, pink, turquoise). Signal routing, rails and the power grid are not drawn."
} false
