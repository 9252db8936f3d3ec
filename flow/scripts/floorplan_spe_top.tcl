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

# Escape strip under each lane
# A lane's 637 pins all leave its south edge, and their nets run east-west right under it
# to top cells up to 130 um away, with up to 440 of them across one point (run top-cts-2).
# M2, M4 and M6 give about 46 tracks per um at the router's 25% derating, so the 10 um
# under each lane is kept free of cells for those wires and their vias.
set pin_strip 10.0
set strips {}
foreach lane $lanes {
  set box [$lane getBBox]
  set strip [list [$box xMin] [expr {[$box yMin] - [dbu $pin_strip]}] [$box xMax] [$box yMin]]
  odb::dbBlockage_create [ord::get_db_block] {*}$strip
  lappend strips $strip
}

# The tap cells would otherwise go into the strips, where the legalizer counts them as
# outside the rows, so the rows are cut there as well.
set cut 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach strip $strips {
    lassign $strip x_low y_low x_high y_high
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$to <= $x_low || $from >= $x_high} {
        lappend kept $piece
        continue
      }
      if {$from < $x_low} { lappend kept [list $from $x_low] }
      if {$to > $x_high} { lappend kept [list $x_high $to] }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
  set site [$row getSite]
  set site_step [$row getSpacing]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece from to
    set first [expr {int(ceil(double($from - [$box xMin]) / $site_step)) * $site_step + [$box xMin]}]
    set sites [expr {($to - $first) / $site_step}]
    if {$sites < 10} continue
    odb::dbRow_create [ord::get_db_block] ${name}_$index $site $first $y $orient HORIZONTAL $sites $site_step
    incr index
  }
  incr cut
}
puts [format "floorplan: %.1f um placement blockage under each lane's pin edge, %d rows cut" $pin_strip $cut]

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
