# Power grid

source flow/scripts/common.tcl
source flow/scripts/checks.tcl

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set core [$block getCoreArea]

if {$level ne "spe_top"} {
  # Partition grid
  # Rails on M1 and M2 and straps on M5, with the SRAMs' M4 pins joined under the M5 straps.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(FLOW_SRAMS) -halo {2 2 2 2}
  add_pdn_connect -grid sram -layers {M4 M5}
  pdngen

  # M6 straps and supply pins
  # A strap wider than one track would take a reserved track or its spacing, so each pair is
  # two single tracks between reserved ones: VDD on track 3k+1 and VSS on 3k+2, every 2.88 um.
  # pdngen makes no via from a 0.12 um M5 strap to a one-track M6 strap, so the straps and
  # their VIA56 cuts are drawn here. The first pair stands on the lowest pair of tracks that
  # every M5 strap reaches: with 1 um kept from the core's south end (2.19 um up), the lane's
  # south edge, where the port and clock buffers stand, dropped 0.505% at 1.35 um up (run
  # so-lane-r5-part) against 0.5%. The straps keep 1 um from the core's north end.
  set m5 [[ord::get_db_tech] findLayer M5]
  set m6 [[ord::get_db_tech] findLayer M6]
  set via [[ord::get_db_tech] findVia VIA56]
  set m5_bottom [$core yMin]
  foreach net_name {VDD VSS} {
    foreach wire [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
      # Straps that start higher up, above an SRAM, get no cut on the lowest pairs anyway.
      if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire yMin] < [$core yMin] + [dbu 2.0]} {
        set m5_bottom [expr {max($m5_bottom, [$wire yMin])}]
      }
    }
  }
  set first [expr {0.080 + 0.192 * ceil(([microns $m5_bottom] + 0.016 - 0.080) / 0.192)}]
  set pairs 0
  foreach net_name {VDD VSS} offset {0 0.064} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    set columns {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
        lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
    for {set y [expr {$first + $offset}]} {$y + 1.0 < [microns [$core yMax]]} {set y [expr {$y + 2.88}]} {
      set low [dbu [expr {$y - 0.016}]]
      set high [dbu [expr {$y + 0.016}]]
      odb::dbSBox_create $swire $m6 [$core xMin] $low [$core xMax] $high STRIPE
      set cuts {}
      foreach column $columns {
        lassign $column x bottom top
        if {$bottom <= $low && $high <= $top} {
          odb::dbSBox_create $swire $via $x [dbu $y] STRIPE
          lappend cuts $x
        }
      }

      # The pin is one rectangle for each VIA56 cut, split halfway between cuts. The top's drop
      # analysis draws a partition's current at the centre of each pin rectangle, and a whole
      # strap as one rectangle put it all at mid-length, 5 um of one-track M6 from an M7 landing.
      set edges [list [$core xMin]]
      set cuts [lsort -integer $cuts]
      foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        lappend edges [expr {($left + $right) / 2}]
      }
      lappend edges [$core xMax]
      foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        odb::dbBox_create $bpin $m6 $left $low $right $high
      }
      incr pairs
    }
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: [expr {$pairs / 2}] M6 strap pairs"
} else {
  # Top grid
  # The top's own cells get rails and M5/M6 straps outside the partitions. M7 to M9 cover the
  # whole die, and M7 lands on every partition's M6 supply straps. The M9 straps are the
  # supply pins, where the bumps feed the grid.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's default via arrays break the deck's cut spacing above M6.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(FLOW_BLOCKS) -halo {1 1 1 1}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
  pdngen
}

check_supplies 0
save_stage pdn
