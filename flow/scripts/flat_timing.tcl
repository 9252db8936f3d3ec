# Flat timing of the top with its partitions linked in, one corner and one mode a session (sta)

set corner $::env(CORNER)
set mode $::env(MODE)
set netlist_pattern $::env(FLAT_NETLIST)
set spef_pattern $::env(FLAT_SPEF)
set clocks $::env(FLAT_CLOCKS)
if {$clocks ni {propagated ideal}} {
  error "flat_timing: FLAT_CLOCKS is propagated or ideal, not $clocks"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report $report_dir/flat_${mode}_$corner.txt

# {process} is the corner's name in the sign-off run's files: SS for slow, FF for fast.
proc level_file {pattern level} {
  set process [dict get {slow SS fast FF} $::corner]
  return [string map [list "{level}" $level "{corner}" $::corner "{process}" $process] $pattern]
}

# A step's messages are printed, and any warning among them stops the run.
proc checked {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "flat_timing: $step failed: $result"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    error "flat_timing: $step gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $text
}

# A driver without loads has no wire to annotate.
proc has_loads {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {![llength $net]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {input inout}} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      return 1
    }
  }
  return 0
}

# Inputs present
foreach level {spe_lane spe_eigen spe_top} {
  foreach pattern [list $netlist_pattern $spef_pattern] {
    set file [level_file $pattern $level]
    if {$pattern ne "none" && ![file readable $file]} {
      error "flat_timing: cannot read $file"
    }
  }
}

# Liberty of one corner
# The same cell libraries as the flow's stages. The SRAMs have a typical view only.
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# Netlists
foreach level {spe_lane spe_eigen spe_top} {
  checked "$level netlist" {read_verilog [level_file $netlist_pattern $level]}
}
checked link {link_design -no_black_boxes spe_top}

set partitions {}
foreach {master count} {spe_lane 4 spe_eigen 1} {
  set found [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $found] != $count} {
    error "flat_timing: the top holds [llength $found] instances of $master, not $count"
  }
  foreach cell $found {
    lappend partitions [get_full_name $cell] $master
  }
}

# A top netlist that declares a partition as an empty module would hide its contents.
foreach {instance master} $partitions {
  if {![llength [get_cells -quiet $instance/*]]} {
    error "flat_timing: $instance holds no cells"
  }
}

# Parasitics
# Each partition's SPEF is read under its instance, so the boundary nets join the top's.
# Drivers without parasitics and unconstrained endpoints fail the run, but the slack is
# still reported.
set failures {}
set header "spe_top flat, $mode mode, $corner corner, $clocks clocks, netlists $netlist_pattern"
if {$spef_pattern eq "none"} {
  append header ", no parasitics (wires count as nothing)"
} else {
  append header ", parasitics $spef_pattern"
  checked "spe_top parasitics" {read_spef [level_file $spef_pattern spe_top]}
  foreach {instance master} $partitions {
    checked "$instance parasitics" {read_spef -path $instance [level_file $spef_pattern $master]}
  }
  set annotation [checked annotation {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> count listed partial]} {
    error "flat_timing: cannot read the annotation report"
  }
  if {[llength [split [string trim $listed] \n]] != $count} {
    error "flat_timing: cannot read the list of unannotated drivers"
  }
  set missing {}
  set unloaded {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {[has_loads $name]} {
      lappend missing $name
    } else {
      lappend unloaded $name
    }
  }
  if {[llength $unloaded]} {
    puts "flat_timing: [llength $unloaded] drivers without loads have no parasitics: $unloaded"
  }
  if {[llength $missing]} {
    lappend failures "[llength $missing] drivers have no parasitics, first [lindex $missing 0]"
  }
  if {$partial} {
    lappend failures "$partial drivers have parasitics for some of their loads only"
  }
}

# Constraints
# The top's SDC finds the mean clock arrival over every register that the clock reaches,
# in the partitions too, once the clocks are propagated.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
checked constraints {read_sdc constraints/spe_top_$mode.sdc}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Scan enable in shift mode
# The top's shift SDC holds scan_en at 1, because sign-off would bound its paths from one
# clock's delay into the other clock's registers to 1.0 ns. Here it is free, so its 3.0 ns
# budget is timed at every SE pin, clock gate test enable and partition pin, with each
# clock's delay held to that clock's registers. Free, it also lets the timer pass the
# clock through every clock gate.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  source flow/scripts/scan_enable.tcl
  lappend failures {*}[check_scan_enable {""}]
}

# SRAM derates
# The top's SDC has no SRAMs. Their typical-only view gets the same 10% as in the
# partitions' own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Endpoints that no clock or delay constrains
set unconstrained_report $report_dir/flat_${mode}_${corner}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $unconstrained_report
set handle [open $unconstrained_report]
set lines {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $handle
if {[llength $lines]} {
  lappend failures "[string trim [lindex $lines 0]] (listed in $unconstrained_report)"
}

# Reports
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend failures "setup WNS [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend failures "hold WNS [format %.1f $hold_wns] ps"
}
set handle [open $report w]
puts $handle $header
puts $handle $summary
foreach text $failures {
  puts $handle "FAIL: $text"
}
close $handle

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pin fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap input_pin fanout} -digits 1 >> $report

# Worst path into or out of each partition
foreach {instance master} $partitions {
  report_checks -path_delay max -through [get_pins $instance/*] -fields {slew cap} -digits 1 >> $report
  report_checks -path_delay min -through [get_pins $instance/*] -fields {slew cap} -digits 1 >> $report
}

puts $header
puts $summary
foreach text $failures {
  puts "FAIL: $text"
}
if {[llength $failures]} {
  puts "flat timing, $mode at $corner: FAIL"
  exit 1
}
puts "flat timing, $mode at $corner: PASS"
