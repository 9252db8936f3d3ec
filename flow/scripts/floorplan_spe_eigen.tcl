# Eigen partition outline, SRAMs and pins

# Outline
# Wider than tall, so that it fits under the logic band in the top's south-east corner.
set core_area [expr {($cell_area + $block_area) / $::env(UTILIZATION)}]
set core_width [snap [expr {sqrt($core_area / $::env(ASPECT))}] 0.432]
set core_height [snap [expr {$core_width * $::env(ASPECT)}] [expr {2 * $row_height}]]
set die_width [snap [expr {$core_width + 2 * $core_margin}] 0.192]
set die_height [snap [expr {$core_height + 2 * $core_margin}] 0.192]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: eigen core %.2f x %.2f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# The double buffer stands upright in the two southern corners, pins facing the rotation
# pipelines between them, as far as possible from the pins on the north edge.
set rams [macros_of fakeram7_64x256]
if {[llength $rams] != 2} {
  error "floorplan: the eigen partition needs two fakeram7_64x256, found [llength $rams]"
}
# Their pins lie on every M4 track of the macro, so they stand on the 0.048 um M4 grid.
set ram_width [microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_y [snap $core_margin 0.048]
place_fixed [lindex $rams 0] $core_margin $ram_y MY
place_fixed [lindex $rams 1] [expr {floor(($core_margin + $core_width - $ram_width) / $site_width) * $site_width}] $ram_y R0

# Pins
# Every pin is on the north edge, which faces the top's logic band.
set edge_pins {
  job   {job_* clk rst_n scan_en scan_in* scan_out*}
  cov   {cov_*}
  evo   {evo_*}
}
spread_pins top $edge_pins $core_margin $core_width
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1
even_pins
