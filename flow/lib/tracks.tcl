# Routing tracks on the cells' grid

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name in $track_layers} {
    make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  } else {
    make_tracks $name
  }
}
