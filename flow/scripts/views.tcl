# Abstract views of a partition for the top: LEF, or Liberty for one corner (slow and fast
# for timing, typical for power), from the stage named by VIEW_SOURCE

source flow/scripts/common.tcl

set view $::env(VIEW)
set source_stage $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  read_db $build_dir/$source_stage.odb
  set block [ord::get_db_block]

  # The reservation obstructions would hide the reserved tracks from the top, so they go,
  # and every M6 track but the reserved ones is blocked in the LEF instead.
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
  for {set y 0.064} {$y + 0.096 <= [microns [$die yMax]]} {set y [expr {$y + 0.192}]} {
    lappend blocked [format "      RECT 0 %.3f %.3f %.3f ;" $y $width [expr {$y + 0.096}]]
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

# Liberty for one corner, in a session of its own, from the SDC without its driving cell,
# which write_timing_model would otherwise count into every arc.
read_db $build_dir/$source_stage.odb
if {$view eq "typical"} {
  source $platform_dir/liberty_suppressions.tcl
  define_corners typical
  foreach library [concat [cell_libraries TT] [macro_libraries typical]] {
    read_liberty -corner typical $library
  }
} else {
  read_timing_views $view
}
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
set file [open $views_dir/${level}_$view.lib]
set text [read $file]
close $file
set limited 0
set output {}
set pin ""
foreach line [split $text \n] {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "clk"} {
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
