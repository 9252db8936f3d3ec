# Scan enable paths of one level in shift mode, clocks ideal

source flow/scripts/common.tcl
source flow/scripts/block_views.tcl
source flow/scripts/scan_enable.tcl

set database [expr {[info exists ::env(SCAN_ENABLE_ODB)] ? $::env(SCAN_ENABLE_ODB) : "$build_dir/final.odb"}]
set sdc $::env(SCAN_ENABLE_SDC)
read_db $database
read_timing_views
read_constraints $sdc

set failures [check_scan_enable {slow fast}]
foreach text $failures {
  puts "FAIL $level: $text"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $level: scan_en timed to every enable pin ($database, $sdc)"
