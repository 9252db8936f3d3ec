# Scan chain report of a routed database, in the form that the placement stage writes
# (build/LEVEL/reports/scan_chains.txt): "chain N on CLOCK: L flops, first F, last G".
# The late change's ECO joins its new registers to the lane's chains after placement, so
# its layout needs the lengths read again for the scan shift simulation. Each chain is
# walked from its scan input through buffers to the next scan input, register by
# register, and must end at its scan output.
#   env DATABASE=final.odb REPORT=scan_chains.txt SCAN="clk:0,1,2,3" openroad -exit chain_report.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# What a net leads to behind up to 64 buffers: {si ITERM} for the next scan input, {port NAME}
# for an output port, or "" for neither. A scan input on the net wins over a port.
proc next_on_chain {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list si $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_on_chain [pin_net $inst Y] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set lines {}
foreach item $::env(SCAN) {
  lassign [split $item :] clock numbers
  foreach chain [split $numbers ,] {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "chain_report: no port scan_in\[$chain\]"
    }
    set members {}
    set net [$bterm getNet]
    while {[lindex [set found [next_on_chain $net]] 0] eq "si"} {
      set inst [[lindex $found 1] getInst]
      if {[llength $members] > 100000} {
        error "chain_report: chain $chain loops"
      }
      lappend members [$inst getName]
      set net [pin_net $inst QN]
    }
    if {![llength $members] || $found ne [list port "scan_out\[$chain\]"]} {
      error "chain_report: the walk of chain $chain stops after [llength $members] registers, short of scan_out\[$chain\]"
    }
    lappend lines "chain $chain on $clock: [llength $members] flops, first [lindex $members 0], last [lindex $members end]"
  }
}
set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
