# Clock latency and skew of one level at one corner, and at the top across both levels

source flow/scripts/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(CLOCK_STAGE)
set report_dir $::env(REPORT_DIR)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
file mkdir $report_dir
set failures {}

# Clock-path slew limit
# This report reads no clock slew. A clock-path slew limit in the SDC needs its own
# measurement on the final layout, so one that appears fails the report until it has one.
foreach file [lsort [glob -nocomplain $sdc_dir/${level}*.sdc]] {
  set handle [open $file]
  set text [regsub -all {\\\n} [read $handle] " "]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\M.*-clock_path\M} $line]} {
      lappend failures "$file limits the clock-path slew, which needs the slew measurement that this flow lacks"
    }
  }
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

source flow/scripts/block_views.tcl

# Database and parasitics
read_db [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/$stage.odb"}]
read_timing_views $corner
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_dir/${level}_$mode.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  # The extraction reaches the timer only through a SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $report_dir/clock_${level}_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  # Same clock wire estimate as the clock tree stage
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Every driver must have its parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
    $annotation -> count listed partial]} {
  error "clock_report: cannot read the annotation report"
}
if {[llength [split [string trim $listed] \n]] != $count} {
  error "clock_report: cannot read the list of unannotated drivers"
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
  puts "clock_report: [llength $unloaded] drivers without loads have no parasitics: $unloaded"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] drivers have no parasitics, first [lindex $missing 0]"
}
if {$partial} {
  lappend failures "$partial drivers have parasitics for some of their loads only"
}

# Latency of a clock pin, midway between the early and late rising arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc summary_line {clock group values} {
  lassign [statistics $values] count low mean high
  return [format "%-5s %-10s %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f" \
    $clock $group $count $low $mean $high [expr {$high - $low}]]
}

set sram_masters $::env(FLOW_SRAMS)
set block_masters $::env(FLOW_BLOCKS)
set lines [list "$level, $stage database, $mode mode, $corner corner, propagated clocks, ps"]
set register_means {}

foreach clock [get_clocks *] {
  set name [get_name $clock]

  # Tree present, and the arrival at the first cells behind the port
  set roots {}
  foreach port [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} {
      lappend failures "$name has no load on its port"
    } elseif {[llength $loads] > 64} {
      lappend failures "$name drives [llength $loads] pins straight from its port, so it has no clock tree"
    }
    foreach pin $loads {
      lappend roots [latency $pin]
    }
  }

  # Register and SRAM clock pins
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $block_masters} continue
    if {$master in $sram_masters} {
      lappend srams [latency $pin]
    } else {
      lappend registers [latency $pin]
    }
  }
  if {![llength $registers]} {
    lappend failures "$name reaches no register"
    continue
  }
  if {[llength $roots]} {
    lappend lines [summary_line $name root $roots]
  }
  lappend lines [summary_line $name registers $registers]
  if {[llength $srams]} {
    lappend lines [summary_line $name srams $srams]
    lappend lines [summary_line $name all [concat $registers $srams]]
  }
  dict set register_means $name [lindex [statistics $registers] 2]
}

# Across levels
# A partition's registers see the top's arrival at its clock pin plus the partition's own
# insertion delay, taken from the partition's report for the same stage and corner. That
# report counts from the partition's clock port through the SDC's driving cell, which the
# top's tree replaces, so the insertion is counted from the root line instead and the
# short wire from the partition's pin to its first buffer is left out. The partition
# budgets count from the mean arrival on each side, so the two means must agree within the
# spread that the port registers are allowed around their own mean.
set offset_limit $::env(CLOCK_OFFSET_PS)
foreach master $block_masters {
  set partition_report $report_dir/clock_${master}_$corner.txt
  if {![file exists $partition_report]} {
    lappend failures "no clock report of $master at $corner ($partition_report)"
    continue
  }
  set handle [open $partition_report]
  set text [read $handle]
  close $handle
  set wanted "$master, $stage database, $mode mode, $corner corner"
  if {![string match "$wanted,*" [lindex [split $text \n] 0]]} {
    lappend failures "$partition_report is not of the $stage database in $mode mode"
    continue
  }
  if {![regexp -line {^clk\s+root\s+\d+\s+min\s+\S+\s+mean\s+(\S+)} $text -> root] ||
      ![regexp -line {^clk\s+registers\s+\d+\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)} $text -> low mean high]} {
    lappend failures "$partition_report has no root or register line for clk"
    continue
  }
  set low [expr {$low - $root}]
  set mean [expr {$mean - $root}]
  set high [expr {$high - $root}]
  if {![dict exists $register_means clk]} {
    lappend failures "the top has no clk registers to compare $master with"
    continue
  }
  foreach inst [macros_of $master] {
    set pin_latency [latency [get_pins [$inst getName]/clk]]
    set offset [expr {$pin_latency + $mean - [dict get $register_means clk]}]
    lappend lines [format "clk   %-10s pin %7.1f  registers min %7.1f  mean %7.1f  max %7.1f  offset %+6.1f" \
      [$inst getName] $pin_latency [expr {$pin_latency + $low}] [expr {$pin_latency + $mean}] \
      [expr {$pin_latency + $high}] $offset]
    if {abs($offset) > $offset_limit} {
      lappend failures [format "%s registers see clk %+.1f ps from the top's mean, over %s" \
        [$inst getName] $offset $offset_limit]
    }
  }
}

set report $report_dir/clock_${level}_$corner.txt
set handle [open $report w]
foreach line $lines {
  puts $line
  puts $handle $line
}
foreach text $failures {
  puts "FAIL $level: $text"
  puts $handle "FAIL $level: $text"
}
close $handle
if {[llength $failures]} {
  puts "$level clock report at $corner: FAIL"
  exit 1
}
puts "$level clock report at $corner: PASS"
