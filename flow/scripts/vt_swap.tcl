# Threshold-voltage swaps on a routed database: cells on short paths and their flavours

proc path_cells {delay margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} continue
      dict set cells [get_full_name $cell] 1
    }
  }
  return [dict keys $cells]
}

proc swap_flavour {names flavours check keep} {
  set count 0
  foreach name $names {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} continue
    if {![dict exists $flavours $flavour]} continue
    set target [[ord::get_db] findMaster $base[dict get $flavours $flavour]]
    if {$target eq "NULL"} continue
    set other [find_timing_paths -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
      -path_delay $check]
    if {[llength $other] && [get_property [lindex $other 0] slack] < $keep} continue
    $inst swapMaster $target
    incr count
  }
  return $count
}

# Rounds of swaps until none is left: cells on hold misses slower, then on setup misses faster
proc swap_rounds {tag} {
  set swapped 0
  for {set round 0} {$round < 6} {incr round} {
    set slower [swap_flavour [path_cells min $::env(ECO_HOLD_MARGIN_PS)] {SL L L R} max 30.0]
    set faster [swap_flavour [path_cells max $::env(ECO_SETUP_MARGIN_PS)] {R L L SL} min 15.0]
    incr swapped [expr {$slower + $faster}]
    puts [format "%s: round %d, %d cells slower and %d faster, setup %.1f ps, hold %.1f ps" \
      $tag $round $slower $faster [worst_slack -max] [worst_slack -min]]
    if {!$slower && !$faster} break
  }
  return $swapped
}
