# Floorplan: netlist, scan flops, outline, macros, pins, M6 reservation, taps

source flow/scripts/common.tcl
source flow/scripts/scan.tcl
source flow/scripts/checks.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/synth.v
link_design $level

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Scan flops
# The swap comes first so that the outline is sized with the scan flops' area.
set swapped [scan_swap]
scan_capacity [scan_domains] $::env(SCAN_MAX_FLOPS)
set cell_area [std_cell_area]
set block_area [macro_area]
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of macros" $cell_area $block_area]

# Outline, macros and pins
set site_width 0.054
set row_height 0.27
set core_margin 1.08
source flow/scripts/floorplan_$level.tcl

# M6 reservation
# Every third M6 track over a partition carries the top's ingress and write-back buses.
# Partitions are placed on a 0.192 um grid, so the reserved tracks line up with the top's.
if {$level ne "spe_top"} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set reserved 0
  for {set y 0.016} {$y < [microns [$die yMax]]} {set y [expr {$y + 0.192}]} {
    odb::dbObstruction_create $block $m6 [$die xMin] [dbu [expr {$y - 0.016}]] [$die xMax] [dbu [expr {$y + 0.016}]]
    incr reserved
  }
  puts "floorplan: $reserved M6 tracks reserved"
}

# Tap cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(SRAM_HALO_UM) -halo_width_y $::env(SRAM_HALO_UM)
global_connect

check_macros
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
report_summary floorplan [dict create \
  die_width_um [microns [[[ord::get_db_block] getDieArea] dx]] \
  die_height_um [microns [[[ord::get_db_block] getDieArea] dy]] \
  core_area_um2 $core_area cell_area_um2 $cell_area macro_area_um2 $block_area \
  utilization [expr {($cell_area + $block_area) / $core_area}] scan_flops $swapped]
save_stage floorplan
