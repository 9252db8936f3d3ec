# Scan enable paths
#
# Every scan flop's SE pin, every clock gate's SE pin and every partition's scan_en pin
# must end a path from the scan_en port for setup and for hold at each corner. A case
# value on scan_en, or an exception that cuts it, leaves them untimed and fails here.
# An empty corner name stands for the one corner of a session without named corners.
# Returns the list of failures and prints the counts and the worst slacks.
proc check_scan_enable {corners} {
  set enables {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"] {
    lappend enables [get_full_name $cell]/SE
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ spe_*"] {
    # A partition read as a netlist, as in flat timing, has its scan_en pin on the
    # hierarchy, where no path ends; its own SE pins are among those above.
    if {[get_property $cell is_hierarchical]} continue
    if {[llength [get_lib_cells -quiet -of_objects $cell]]} {
      lappend enables [get_full_name $cell]/scan_en
    }
  }
  if {![llength $enables]} {
    return [list "scan_enable: no SE or scan_en pin found"]
  }

  set failures {}
  foreach corner $corners {
    set corner_flags [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach kind {max min} {
      set timed [dict create]
      set worst ""
      foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $kind {*}$corner_flags \
          -group_path_count [expr {2 * [llength $enables]}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set timed [get_full_name [get_property $path_end endpoint]] 1
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }

      set missing {}
      foreach pin $enables {
        if {![dict exists $timed $pin]} {
          lappend missing $pin
        }
      }
      set check [dict get {max setup min hold} $kind]
      puts [format "scan_enable: %s%s: %d of %d enable pins timed from scan_en, worst slack %s" \
        [expr {$corner eq "" ? "" : "$corner "}] $check [expr {[llength $enables] - [llength $missing]}] [llength $enables] \
        [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]]
      if {[llength $missing]} {
        lappend failures "[expr {$corner eq "" ? "" : "$corner "}]$check: [llength $missing] enable pins not timed from scan_en, first [lindex $missing 0]"
      }
    }
  }
  return $failures
}
