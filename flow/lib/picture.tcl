# Picture of a stage's layout, from its DEF: BLOCK=NAME STAGE=3_place openroad -exit flow/lib/picture.tcl

set block $::env(BLOCK)
set stage $::env(STAGE)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

foreach name {macro_cells block_views} {
  if {![info exists $name]} {
    set $name {}
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
foreach block_view $block_views {
  read_lef build/$block_view/$block_view.lef
}
read_def build/$block/$stage.def

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "build/$block/$stage.png"}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "layout"}]
if {$view ni {layout floorplan filled}} {
  error "PICTURE_VIEW is $view, not layout, floorplan or filled"
}
file delete $picture

if {$view eq "layout"} {
  save_image -width $width $picture
} else {
  # The display controls take effect only in a running GUI, so the drawing
  # runs inside one that closes when the script ends.
  gui::show {
    # Without the detailed view, shapes and cells of a few pixels are
    # skipped: the band's cells at 800 pixels and every fill square.
    gui::set_display_controls "Misc/Detailed view" visible true

    # outlines of the SRAMs and tiles
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        gui::selection_add_inst [$inst getName]
      }
    }

    if {$view eq "floorplan"} {
      gui::set_display_controls "Shape Types/Fills" visible false

      # The kit's decaps are spacers like its fill cells, so this hides both.
      gui::set_display_controls "Instances/Physical/Fill cell" visible false

      # supply grid and pins only
      gui::set_display_controls "Shape Types/Routing/Segments" visible false
      gui::set_display_controls "Shape Types/Routing/Vias" visible false
      gui::set_display_controls "Shape Types/Special Routing/Vias" visible false
      gui::set_display_controls "Layers/$pdn_rail_layer" visible false
      gui::set_display_controls "Misc/Instances/Pins" visible false
      gui::set_display_controls "Misc/Instances/Blockages" visible false

      # Translucent straps, so that the cells and blocks below them show.
      gui::set_display_controls "Layers/TopMetal2" color "#ff60a050"
      gui::set_display_controls "Layers/TopMetal1" color "#40c0ff50"
      gui::set_display_controls "Layers/Metal5" color "#ffb00080"
    } else {
      gui::set_display_controls "Shape Types/Fills" visible true
    }

    save_image -width $width $picture
  } false
}

if {![file exists $picture]} {
  error "no picture written to $picture"
}
