# Views of a level for the top and for the hand-off: abstract LEF, Liberty for one corner
# (slow and fast for timing, typical for power), or the SDC of one mode as read on the layout

source flow/scripts/common.tcl

# Level and partition folders
# An ECO writes its levels to folders of their own, so LEVEL_DIR names the level's folder
# and BLOCK_DIRS those of its partitions, in the order of FLOW_BLOCKS.
if {[info exists ::env(LEVEL_DIR)] && $::env(LEVEL_DIR) ne ""} {
  set build_dir $::env(LEVEL_DIR)
}
set block_dirs {}
foreach name $::env(FLOW_BLOCKS) {
  lappend block_dirs build/$name
}
if {[info exists ::env(BLOCK_DIRS)] && $::env(BLOCK_DIRS) ne ""} {
  set block_dirs $::env(BLOCK_DIRS)
}
if {[llength $block_dirs] != [llength $::env(FLOW_BLOCKS)]} {
  error "views: BLOCK_DIRS ($block_dirs) does not match FLOW_BLOCKS ($::env(FLOW_BLOCKS))"
}

set view $::env(VIEW)
set source_stage $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

proc read_corner_libraries {corners} {
  global platform_dir block_dirs
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set libraries [cell_libraries $process]
    foreach name $::env(FLOW_SRAMS) {
      lappend libraries $platform_dir/lib/NLDM/$name.lib
    }
    foreach name $::env(FLOW_BLOCKS) folder $block_dirs {
      lappend libraries $folder/views/${name}_$corner.lib
    }
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
}

if {$view eq "lef"} {
  read_db $build_dir/$source_stage.odb
  set block [ord::get_db_block]

  # A partition routes up to M6 and leaves every third M6 track to the top. The reservation
  # obstructions would hide those tracks from the top, so they go, and every M6 track but
  # the reserved ones is blocked in the LEF instead. The top's abstract is written as it is.
  if {$::env(MAX_LAYER) ne "M6"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    exit
  }
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.full

  set die [$block getDieArea]
  set width [microns [$die xMax]]
  set blocked {}
  # One track-wide shape per blocked track: drawn as one 0.096 um shape across both, the pair
  # counted as a wide shape, and the detailed router then wanted 0.072 um to the reserved
  # track's wire (top-r8: 1,016 M6 spacing violations against the lanes' abstracts).
  for {set y 0.064} {$y + 0.096 <= [microns [$die yMax]]} {set y [expr {$y + 0.192}]} {
    foreach low [list $y [expr {$y + 0.064}]] {
      lappend blocked [format "      RECT 0 %.3f %.3f %.3f ;" $low $width [expr {$low + 0.032}]]
    }
  }
  set source [open $views_dir/$level.lef.full]
  set text [read $source]
  close $source
  set obs [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  if {$obs < 0 || ![regsub {(\n\s*LAYER M6 ;\n)(\s*RECT[^\n]*\n)+} $tail "\\1[join $blocked \n]\n" tail]} {
    error "views: the abstract has no M6 obstruction to replace"
  }
  set text $head$tail
  set target [open $views_dir/$level.lef w]
  puts -nonewline $target $text
  close $target
  file delete $views_dir/$level.lef.full
  exit
}

# SDC of one mode
# The mode's SDC is read on the final layout as sign-off reads it, at all three corners with
# their parasitics, and written out again. at_mean_arrival then stands resolved to the
# register clock pin nearest the mean at every corner, so the file needs nothing but an STA.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_db $build_dir/final.odb
  read_corner_libraries {slow typical fast}
  source $platform_dir/setRC.tcl
  foreach corner {slow typical fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/${level}_$mode.sdc
  write_sdc -no_timestamp $views_dir/${level}_$mode.sdc
  exit
}

# Liberty for one corner, in a session of its own, from the SDC without its driving cell,
# which write_timing_model would otherwise count into every arc.
read_db $build_dir/$source_stage.odb
read_corner_libraries $view
source $platform_dir/setRC.tcl
set source [open constraints/$level.sdc]
set text [read $source]
close $source
set target [open $views_dir/${level}_views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
if {$source_stage ne "placed"} {
  set ::clock_tree_built 1
}
read_constraints $views_dir/${level}_views.sdc
if {$source_stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
if {$source_stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib

# Pin limits
# write_timing_model gives the pins no transition limit, so the top's repair would see no
# fault at a partition pin. Each data input gets sign-off's 320 ps.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $views_dir/${level}_$view.lib]
set text [read $file]
close $file
set limited 0
set output {}
set pin ""
foreach line [split $text \n] {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $clock_ports} {
    lappend output "${indent}max_transition : 320;"
    incr limited
  }
}
if {!$limited} {
  error "views: no input pin found in the view"
}
set file [open $views_dir/${level}_$view.lib w]
puts -nonewline $file [join $output \n]
close $file
puts "views: max_transition on $limited input pins"
