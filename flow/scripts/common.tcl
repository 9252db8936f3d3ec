# Set-up common to the flow's OpenROAD stages, run from the project root

set level $::env(LEVEL)
set build_dir build/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
file mkdir $build_dir/reports

# Views
# The first threshold voltage named gives the flops and clock buffers.
set vt_flavors {L R SL}

proc cell_libraries {process} {
  global platform_dir vt_flavors
  set libraries {}
  foreach vt $vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  return $libraries
}

# SRAMs have one typical view, used at both corners. Partitions have a view for each corner.
proc macro_libraries {corner} {
  global platform_dir
  set libraries {}
  foreach name $::env(FLOW_SRAMS) {
    lappend libraries $platform_dir/lib/NLDM/$name.lib
  }
  foreach name $::env(FLOW_BLOCKS) {
    lappend libraries build/$name/views/${name}_$corner.lib
  }
  return $libraries
}

proc read_physical_views {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $::env(FLOW_SRAMS) {
    read_lef $platform_dir/lef/$name.lef
  }
  foreach name $::env(FLOW_BLOCKS) {
    read_lef build/$name/views/$name.lef
  }
}

proc read_timing_views {{corners {slow fast}}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach library [concat [cell_libraries $process] [macro_libraries $corner]] {
      read_liberty -corner $corner $library
    }
  }
}

proc load_stage {stage} {
  global build_dir platform_dir
  read_db $build_dir/$stage.odb
  read_timing_views
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# Constraints
# Object queries fail when any of their patterns matches nothing, so a stale name in the
# SDC stops the stage.
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
        return $found
      }
      set flags [lsearch -all -inline -glob $args -*]
      foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
        if {![llength [::loose_COMMAND {*}$flags -quiet $pattern]]} {
          error "COMMAND $pattern matches nothing"
        }
      }
      return $found
    }]
  }
}

proc read_constraints {files} {
  strict_queries
  foreach file $files {
    read_sdc $file
  }
}

# The flow's stages repair in functional mode with scan_en left free, so that the shift
# paths get hold repair. scan_en itself is held at 0 in functional mode and switches at the
# tester's 10 ns in shift mode, where the shift-mode timing judges it, so its setup is not
# repaired against the 1017 ps clock.
# The setup repair's buffer removal took out the partitions' port buffers.
set setup_repair_flags [expr {$level eq "spe_top" ? {} : {-skip_buffer_removal}}]

proc read_flow_constraints {} {
  read_constraints constraints/$::level.sdc
  set_false_path -setup -from [get_ports scan_en]

  # Repair bounds
  # The repairs work at the slow corner on estimated wires, where sign-off's 320 ps of data
  # slew left no margin: one BUFx6f of the eigen partition drove 95 inputs at 392.5 ps once
  # routed (run so-eigen-2).
  set_max_fanout 24 [current_design]
  set_max_transition 200 [current_design]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Interfaces side by side along one edge, each with a stretch in proportion to its pins.
proc spread_pins {edge groups from length} {
  set counts {}
  set total 0
  dict for {group patterns} $groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
      }
    }
    if {![llength $names]} {
      error "spread_pins: $group matches no port"
    }
    dict set counts $group $names
    incr total [llength $names]
  }
  dict for {group names} $counts {
    set to [expr {$from + $length * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
    lappend ::pin_groups [list $edge $names $from $to]
    set from $to
  }
}

# Even pin spacing
# place_pins packs each group at its minimum spacing near the logic it serves, which left
# the lanes' pins two M5 tracks apart in clusters and the top's router without room for
# their escapes. Each group keeps the order that place_pins gave it and is spread evenly
# over its own stretch of the edge, on the pin layer's tracks.
proc even_pins {} {
  set block [ord::get_db_block]
  set moved 0
  foreach group $::pin_groups {
    lassign $group edge names from to
    set along [expr {$edge in {top bottom} ? "x" : "y"}]
    set pins {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set grid [[ord::get_db_block] findTrackGrid [$box getTechLayer]]
      if {$along eq "x"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set across [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$grid getGridPatternX 0] origin count step
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set across [expr {([$box xMin] + [$box xMax]) / 2}]
        lassign [$grid getGridPatternY 0] origin count step
      }
      set size [list [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
      lappend pins [list $centre $name $layer $across $origin $step $size]
    }
    set pins [lsort -integer -index 0 $pins]
    set pitch [expr {($to - $from) / [llength $pins]}]
    set index 0
    set last -1
    foreach pin $pins {
      lassign $pin centre name layer across origin step size
      set target [dbu [expr {$from + ($index + 0.5) * $pitch}]]
      set track [expr {max($last + 1, round(double($target - $origin) / $step))}]
      set last $track
      set position [microns [expr {$origin + $track * $step}]]
      if {$along eq "x"} {
        set location [list $position [microns $across]]
      } else {
        set location [list [microns $across] $position]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr index
      incr moved
    }
  }
  puts "even_pins: $moved pins spread over their groups' stretches"
}

# Scan chains as {clock {chain numbers}}, from the SCAN setting
proc scan_domains {} {
  set domains {}
  foreach item $::env(SCAN) {
    lassign [split $item :] clock numbers
    dict set domains $clock [split $numbers ,]
  }
  return $domains
}

proc report_summary {stage values} {
  global build_dir
  set file [open $build_dir/reports/$stage.json w]
  set items {}
  dict for {key value} $values {
    if {[string is double -strict $value]} {
      lappend items "\"$key\": $value"
    } else {
      lappend items "\"$key\": \"$value\""
    }
  }
  puts $file "{[join $items {, }]}"
  close $file
}
