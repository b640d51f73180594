# M6 tracks
# Moved from 16 to 12 nm, the M4 offset, so that the slice's pins on both layers stay on track in the
# copies mirrored north to south.
set m6_layer [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6_layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
