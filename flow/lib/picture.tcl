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
foreach view $block_views {
  read_lef build/$view/$view.lef
}
read_def build/$block/$stage.def

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "build/$block/$stage.png"}]
save_image -width $width $picture
