# Late change at the top: the four lanes take the changed lane's abstract and timing views,
# while the top's own cells keep their places and every wire stays as signed off. Paths that
# the changed lanes leave short are repaired by threshold-voltage swaps alone, which change
# only the implant layers of a cell.
# ECO_STEP=lanes writes eco.odb, final writes the hand-off files.

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

set build_dir $::env(ECO_BUILD)
file mkdir $build_dir/reports

# Partitions' folders
# The changed lane and the eigen partition come from folders of their own, in the order of
# FLOW_BLOCKS, so their Liberty is not read from build/NAME.
set block_dirs $::env(BLOCK_DIRS)
if {[llength $block_dirs] != [llength $::env(FLOW_BLOCKS)]} {
  error "eco: BLOCK_DIRS ($block_dirs) does not match FLOW_BLOCKS ($::env(FLOW_BLOCKS))"
}

proc macro_libraries {corner} {
  global block_dirs
  set libraries {}
  foreach name $::env(FLOW_BLOCKS) folder $block_dirs {
    lappend libraries $folder/views/${name}_$corner.lib
  }
  return $libraries
}

proc read_spef_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Port budgets from the mean clock arrival on the wires of the SPEF, then the loads again
proc timing_setup {spef} {
  set ::clock_tree_built 1
  read_spef_corners $spef
  read_flow_constraints
  set_propagated_clock [all_clocks]
  read_spef_corners $spef
}

# Pins and obstructions of a master as {name {type shapes}} and a sorted list
proc pin_shapes {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [lsort $boxes]]
  }
  return $pins
}

proc obstruction_shapes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return [lsort $boxes]
}

switch $::env(ECO_STEP) {
  lanes {
    read_db $::env(ECO_START)
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Changed lane's abstract
    # The LEF reader names a library after its file and refuses a name that the database
    # holds already, so the abstract is read first from a copy under another name. The
    # lanes move to it, the old library goes, and the abstract is read again under its own
    # name, so that the database looks as if the top had been built on it.
    set lanes [macros_of spe_lane]
    if {[llength $lanes] != 4} {
      error "eco: the top has [llength $lanes] lanes, not 4"
    }
    set old [[lindex $lanes 0] getMaster]
    set old_library [$old getLib]
    set lane_lef [lindex $block_dirs [lsearch -exact $::env(FLOW_BLOCKS) spe_lane]]/views/spe_lane.lef
    set staging $build_dir/spe_lane_changed.lef
    file copy -force $lane_lef $staging
    read_lef $staging
    set changed [[$db findLib spe_lane_changed] findMaster spe_lane]

    # The top's wires over and into the lanes are only valid on the same outline, pin shapes
    # and obstructions, the M6 reservation among them, so any difference stops the stage.
    set differences {}
    if {[$old getWidth] != [$changed getWidth] || [$old getHeight] != [$changed getHeight]} {
      lappend differences [format "outline %.3f x %.3f um, the top was built on %.3f x %.3f um" \
        [microns [$changed getWidth]] [microns [$changed getHeight]] [microns [$old getWidth]] [microns [$old getHeight]]]
    }
    set old_pins [pin_shapes $old]
    set new_pins [pin_shapes $changed]
    set moved 0
    dict for {name shapes} $old_pins {
      if {![dict exists $new_pins $name]} {
        lappend differences "pin $name is missing"
      } elseif {[dict get $new_pins $name] ne $shapes} {
        incr moved
        if {$moved <= 10} {
          lappend differences "pin $name: [dict get $new_pins $name], the top was built on $shapes"
        }
      }
    }
    dict for {name shapes} $new_pins {
      if {![dict exists $old_pins $name]} {
        lappend differences "pin $name is new"
      }
    }
    if {$moved} {
      lappend differences "$moved of [dict size $old_pins] pins differ in direction or shape"
    }
    set old_obstructions [obstruction_shapes $old]
    set new_obstructions [obstruction_shapes $changed]
    if {$old_obstructions ne $new_obstructions} {
      lappend differences "obstructions differ: [llength $new_obstructions] shapes, the top was built on\
        [llength $old_obstructions]"
    }
    if {[llength $differences]} {
      error "eco: the changed lane's abstract $lane_lef is not the one that the top was built on:\n[join $differences \n]"
    }
    puts "eco: the changed lane's abstract has the outline, [dict size $new_pins] pins and\
      [llength $new_obstructions] obstructions that the top was built on"

    # The use of a pin (clock or signal) does not change a shape, so it is only reported.
    foreach mterm [$old getMTerms] {
      set other [$changed findMTerm [$mterm getName]]
      if {[$mterm getSigType] ne [$other getSigType]} {
        puts "eco: note, pin [$mterm getName] is [$other getSigType] in the changed abstract and\
          [$mterm getSigType] in the top's database"
      }
    }

    foreach inst $lanes {
      if {![$inst swapMaster $changed]} {
        error "eco: [$inst getName] does not take the changed abstract"
      }
    }
    odb::dbLib_destroy $old_library
    read_lef $lane_lef
    set final [[$db findLib spe_lane] findMaster spe_lane]
    foreach inst $lanes {
      $inst swapMaster $final
    }
    odb::dbLib_destroy [$db findLib spe_lane_changed]
    file delete $staging
    puts "eco: [llength $lanes] lanes on $lane_lef"

    # Timing with the changed lanes, on the top's own parasitics
    read_timing_views
    source $platform_dir/setRC.tcl
    timing_setup $::env(ECO_START_SPEF)
    set_dont_use $::env(DONT_USE_CELLS)
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    puts [format "eco: with the changed lanes, setup %.1f ps, hold %.1f ps (top's SPEF)" $setup_before $hold_before]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack > $build_dir/reports/eco_setup_before.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack > $build_dir/reports/eco_hold_before.rpt

    # Threshold-voltage swaps
    # The swaps are those of the partitions' timing ECO. The cells on the data path of each
    # hold miss go to the next slower threshold voltage of the same size where setup through
    # the cell keeps 30 ps, and those of each setup miss, launching flops included, to the
    # next faster one where hold keeps 15 ps. No cell moves and no wire changes. Clock gates
    # and the partitions keep their cells.
    source flow/scripts/vt_swap.tcl

    set slower_total 0
    set faster_total 0
    for {set round 0} {$round < 6} {incr round} {
      set slower [swap_flavour [path_cells min $::env(ECO_HOLD_MARGIN_PS)] {SL L L R} max 30.0]
      set faster [swap_flavour [path_cells max $::env(ECO_SETUP_MARGIN_PS)] {R L L SL} min 15.0]
      incr slower_total $slower
      incr faster_total $faster
      puts [format "eco: round %d, %d cells slower and %d faster, setup %.1f ps, hold %.1f ps" \
        $round $slower $faster [worst_slack -max] [worst_slack -min]]
      if {!$slower && !$faster} break
    }
    set setup_after [worst_slack -max]
    set hold_after [worst_slack -min]
    puts [format "eco: after the swaps, setup %.1f ps, hold %.1f ps (top's SPEF, wires unchanged)" \
      $setup_after $hold_after]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack > $build_dir/reports/eco_setup_after.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack > $build_dir/reports/eco_hold_after.rpt

    save_stage eco
    report_summary eco [dict create lanes [llength $lanes] cells_slower $slower_total cells_faster $faster_total \
      setup_before_ps $setup_before hold_before_ps $hold_before setup_wns_ps $setup_after hold_wns_ps $hold_after \
      setup_tns_ps [total_negative_slack -max] hold_tns_ps [total_negative_slack -min] \
      instances [llength [$block getInsts]] cell_area_um2 [std_cell_area]]
  }

  final {
    read_db $build_dir/eco.odb
    read_timing_views
    source $platform_dir/setRC.tcl
    set block [ord::get_db_block]

    # The start is a final database, so its fill and supply connections are there already.
    check_placement -verbose
    check_macros
    check_supplies

    # Outputs
    # The database and DEF are written before extraction, which drops the router's patches.
    save_stage final
    write_def $build_dir/final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/final.spef

    # The wires are the start's, so the extraction should give the start's SPEF but for its
    # date line and the driving cells (*D) that the swaps changed. A difference is only
    # reported, since sign-off's frozen check judges the wires themselves.
    proc next_line {file} {
      while {[gets $file line] >= 0} {
        if {![string match {\*DATE *} $line]} {
          regsub { \*D \S+} $line {} line
          return [list 1 $line]
        }
      }
      return {0 {}}
    }
    set ours [open $build_dir/final.spef]
    set start [open $::env(ECO_START_SPEF)]
    set same_parasitics yes
    while 1 {
      set a [next_line $ours]
      set b [next_line $start]
      if {$a ne $b} {
        set same_parasitics no
        puts "eco: first differing SPEF line: [lindex $a 1]"
        break
      }
      if {![lindex $a 0]} break
    }
    close $ours
    close $start
    puts "eco: parasitics equal to the start's: $same_parasitics"

    timing_setup $build_dir/final.spef
    puts [format "eco: final, setup %.1f ps, hold %.1f ps (extracted)" [worst_slack -max] [worst_slack -min]]
    report_summary final [dict create setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
      hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min] \
      parasitics_as_start $same_parasitics \
      instances [llength [$block getInsts]] cell_area_um2 [std_cell_area]]
  }
}
