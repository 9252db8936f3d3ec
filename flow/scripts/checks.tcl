# Checks that stop a stage

proc check_constrained {} {
  set report [file join $::build_dir reports check_setup.txt]
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "check: constraints leave endpoints unconstrained or registers unclocked, see $report"
  }
  puts "check: every endpoint is constrained"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % [dbu 0.001] || $y % [dbu 0.001]} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $errors]} {
    error "check: illegal macros:\n[join $errors \n]"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Before legal placement, cells do not sit on the rails yet, so only the grid is traced.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "check: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} connected] || $connected != 1} {
      error "check: the $net grid is not connected: $connected"
    }
  }
  puts "check: every supply pin is on the grid"
}
