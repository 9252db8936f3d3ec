# Top outline, partitions and pins

# Partitions
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition instance $name"
  }
  lappend lanes $inst
}
set eigen [[ord::get_db_block] findInst u_eigen]
if {$eigen eq "NULL"} {
  error "floorplan: no partition instance u_eigen"
}
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set eigen_width [microns [[$eigen getMaster] getWidth]]
set eigen_height [microns [[$eigen getMaster] getHeight]]

# Outline
# Four lanes in a row along the north edge with channels between them, and a strip of the
# same width at the west and east edges for the ingress and egress logic. The die is 1.6:1
# unless the lanes, the logic band and the eigen partition need more height.
set channel $::env(CHANNEL_UM)
set band $::env(BAND_UM)
set edge_margin 2.0
set die_width [snap [expr {4 * $lane_width + 5 * $channel}] 0.192]
set needed [expr {$lane_height + $band + $eigen_height + 2 * $edge_margin + 2 * 0.192}]
set die_height [snap [expr {max($die_width * $::env(ASPECT), $needed)}] 0.192]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: top die %.3f x %.3f um" $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions stand on the 0.192 um grid so that their reserved M6 tracks are the top's.
set lane_y [expr {floor(($die_height - $edge_margin - $lane_height) / 0.192) * 0.192}]
set index 0
foreach lane $lanes {
  set x [snap [expr {$channel + $index * ($lane_width + $channel)}] 0.192]
  place_fixed $lane $x $lane_y R0
  incr index
}
set eigen_x [expr {floor(($die_width - $channel - $eigen_width) / 0.192) * 0.192}]
set eigen_y [snap $edge_margin 0.192]
place_fixed $eigen $eigen_x $eigen_y R0
set band_height [expr {$lane_y - $eigen_y - $eigen_height}]
puts [format "floorplan: logic band %.1f um between the lanes and the eigen partition" $band_height]
if {$band_height < $band} {
  error "floorplan: the logic band is $band_height um, under $band"
}

# Pins
# Ingress on the west edge, egress on the east edge above the eigen partition, and the
# AHB, clock, reset and test ports on the south edge west of it.
spread_pins left {ingress {ing_*}} $core_margin $core_height
set east_from [expr {$eigen_y + $eigen_height + $channel}]
spread_pins right {egress {egr_*}} $east_from [expr {$core_margin + $core_height - $east_from}]
spread_pins bottom {
  ahb   {ahb_*}
  clock {hclk hresetn clk rst_n}
  test  {scan_en scan_in* scan_out*}
} $channel [expr {$eigen_x - 2 * $channel}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1
even_pins
