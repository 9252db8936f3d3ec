# Lane outline, SRAMs and pins

# Outline
# The core is the one frozen with the RTL, upright 1.5:1 at the planned utilization of that
# netlist. Pins, the M6 reservation and the top's floorplan rest on it, so a later change
# fills it rather than grows it: sized from the cell area again, the registered dither of
# 5a6586a grew the die to 22,051 um2 against 21,831 (run so-lane-r11). The die snaps to the
# 0.192 um grid of the M6 reservation, so that every copy lines up with the top's tracks.
set core_width 118.800
set core_height 178.200
set die_width [snap [expr {$core_width + 2 * $core_margin}] 0.192]
set die_height [snap [expr {$core_height + 2 * $core_margin}] 0.192]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: lane core %.2f x %.2f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# All three stand upright against the north edge with their pins facing the logic. The
# covariance SRAMs face each other across one channel beside the update engine, and the
# eigenvector SRAM stands at the east edge facing the projection MACs. Each pin edge keeps
# a channel of SRAM_CHANNEL_UM for hold buffers.
set rams [macros_of fakeram_256x128]
if {[llength $rams] != 3} {
  error "floorplan: the lane needs three fakeram_256x128, found [llength $rams]"
}
set covariance {}
set eigenvector {}
foreach ram $rams {
  if {[regexp -nocase {cov} [$ram getName]]} {
    lappend covariance $ram
  } else {
    lappend eigenvector $ram
  }
}
if {[llength $covariance] != 2 || [llength $eigenvector] != 1} {
  error "floorplan: expected two covariance SRAMs and one eigenvector SRAM, found [llength $covariance] and [llength $eigenvector]"
}
set ram_width [microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $rams 0] getMaster] getHeight]]
set core_top [expr {$core_margin + $core_height}]
# SRAM pins lie on every M4 track of the macro, so the macros stand on the 0.048 um M4
# grid. Half a pitch off, every pin falls between two tracks and the router cannot reach it.
set ram_y [expr {$core_margin + floor(($core_height - $ram_height) / $row_height) * $row_height}]
set ram_y [expr {floor($ram_y / 0.048 + 1e-9) * 0.048}]
set double_channel [expr {2 * $::env(SRAM_CHANNEL_UM)}]
place_fixed [lindex $covariance 0] $core_margin $ram_y MY
place_fixed [lindex $covariance 1] [snap [expr {$core_margin + $ram_width + $double_channel}] $site_width] $ram_y R0
place_fixed [lindex $eigenvector 0] [expr {floor(($core_margin + $core_width - $ram_width) / $site_width) * $site_width}] $ram_y R0

# Pins
# Every pin is on the south edge, facing the top's logic band. The interfaces follow the
# logic inside: readout beside the covariance SRAMs, write-back beside the eigenvector SRAM.
set edge_pins {
  cov   {cov_req_* cov_rsp_*}
  vin   {vin_*}
  ctrl  {clk rst_n scan_en scan_in* scan_out* cfg_*}
  evw   {evw_*}
  vout  {vout_*}
}
spread_pins bottom $edge_pins $core_margin $core_width
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1
even_pins
