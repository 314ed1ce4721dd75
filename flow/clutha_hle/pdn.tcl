# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern .* -pin_pattern {^VDD_SENSOR$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] -pitch $m7_pitch -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}

# row-end straps
# A core M5 strap that comes within its spacing of a macro halo is cut over the whole bank row, and the rails
# then carry up to a strap pitch to the next strap of their net (run 006: 5.3 um of VSS rail beside bank 5).
# Every row end without a strap of a net within row_end_reach gets one of its own, which runs the height of
# the core like the regular straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_step [expr {$m5_width + $m5_spacing}]
set regular_straps {}
for {set center [expr {$core_x0 + $m5_offset}]} {$center < $core_x1} {set center [expr {$center + $m5_pitch}]} {
  lappend regular_straps [list VDD $center] [list VSS [expr {$center + $net_step}]]
}
set row_ends [dict create]
set row_end_tops [dict create]
lassign $sensor_grid_box keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x1 - $x0 < 2.0} {
    continue
  }
  foreach {side x} [list west $x0 east $x1] {
    set at_core_edge [expr {abs($x - ($side eq "west" ? $core_x0 : $core_x1)) < 1e-3}]
    set in_keepout [expr {$x >= $keep_x0 && $x <= $keep_x1 && $y >= $keep_y0 && $y <= $keep_y1}]
    if {!$at_core_edge && !$in_keepout} {
      set key [format %.3f $x]
      dict set row_ends $key $side
      set row_top [expr {double([$box yMax]) / $dbu}]
      if {![dict exists $row_end_tops $key] || $row_top > [dict get $row_end_tops $key]} {
        dict set row_end_tops $key $row_top
      }
    }
  }
}

# A strap made by another add_pdn_stripe is cut where it touches the spacing of its neighbours, so a row end's
# straps are made together and kept one track further from the rest.
proc strap_gap {left right straps} {
  set gap 1e9
  foreach strap $straps {
    lassign $strap net_name center
    set gap [expr {min($gap, max($center - $::m5_width / 2.0 - $right, $left - $center - $::m5_width / 2.0))}]
  }
  return $gap
}

set row_end_straps {}
set row_end_cuts {}
set row_end_count 0
dict for {x side} $row_ends {
  set inward [expr {$side eq "west" ? 1.0 : -1.0}]
  set missing {}
  foreach net_name {VDD VSS} {
    set served 0
    foreach strap [concat $regular_straps $row_end_straps] {
      lassign $strap strap_net center
      set depth [expr {$inward * ($center - $x) - $m5_width / 2.0}]
      if {$strap_net eq $net_name && $depth >= $m5_spacing - 1e-6 && $depth <= $row_end_reach} {
        set served 1
      }
    }
    if {!$served} {
      lappend missing $net_name
    }
  }
  if {![llength $missing]} {
    continue
  }
  set group_width [expr {[llength $missing] * $net_step - $m5_spacing}]
  set placed 0
  for {set depth 0.1} {$depth + $group_width <= $row_end_reach + 1e-6} {set depth [expr {$depth + 0.048}]} {
    set left [expr {$side eq "west" ? $x + $depth : $x - $depth - $group_width}]
    if {[strap_gap $left [expr {$left + $group_width}] [concat $regular_straps $row_end_straps]] >= $m5_spacing + 0.048 - 1e-6} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "pdn: no room for $missing straps within $row_end_reach um of the row end at x = $x"
  }
  lappend row_end_cuts [list $left [expr {$left + $group_width}] [dict get $row_end_tops $x]]
  set center [expr {$left + $m5_width / 2.0}]
  foreach net_name $missing {
    lappend row_end_straps [list $net_name $center]
    set center [expr {$center + $net_step}]
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $core_width \
    -offset [expr {$left + $m5_width / 2.0 - $core_x0}] -number_of_straps 1 -nets $missing
  incr row_end_count
}
puts "pdn: [llength $row_end_straps] row-end straps at $row_end_count of [dict size $row_ends] row ends"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# The macro grids stop short of the row halo above and below a macro, so that the core M5 straps reach the
# rails of the first row there. With the full halo the first VDD rail over each bank column had no strap and
# was fed along 35 um of rail from the channels, 16.0 mV of drop in the own analysis on placement.
set strap_halo [list $macro_row_halo $strap_halo_y $macro_row_halo $strap_halo_y]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $tag_cell $locator_cell] \
  -halo $strap_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# two-port macros
# Each draws 7.8 mW in sign-off on 8.4 x 28 um at an end of the bank row, and the core M6 and M7 fed it from
# one side (run 006: 15.4 mV on VSS at the east one, most of it in M6 and the macro's M4 pins). Their grid
# doubles M5 and M6 over the macro, puts an M7 strap of each net every 2.7 um and joins those to the core's M8.
define_pdn_grid -name two_port -voltage_domains CORE -macro -cells [list $two_port_cell] \
  -halo $strap_halo -grid_over_boundary
add_pdn_stripe -grid two_port -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid two_port -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid two_port -layer M7 -width 0.544 -spacing [expr {1.35 - 0.544}] -pitch 2.7 -offset 0.5 -nets {VDD VSS}
add_pdn_connect -grid two_port -layers {M4 M5}
add_pdn_connect -grid two_port -layers {M5 M6}
add_pdn_connect -grid two_port -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid two_port -layers {M7 M8}

# sensor
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells [list $sensor_cell] \
  -halo [list $sensor_halo $sensor_halo $sensor_halo $sensor_halo] -grid_over_boundary

add_pdn_stripe -grid sensor -layer M8 -width $m8_width -pitch $m8_pitch -offset $sensor_m8_offset -nets {VDD_SENSOR}
add_pdn_stripe -grid sensor -layer M9 -width $m9_width -pitch $m9_pitch -offset $sensor_m9_offset -nets {VDD_SENSOR}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# row-end straps end above their rows
# A row-end strap serves the rail ends beside a macro, but pdngen runs it the height of the core, and from the
# bank row's top up it stacks vias from M2 to M6 on every rail of the north band. At channel 1's mouth these stacks
# stood beside the bank macros' top pins among 70% of cells, and every marker left by run 020's detailed route
# was a spacing to a supply's M3 or M4 via landing there, or to the macro. Each row-end strap and its vias now end
# one rail above the last row that ends beside it.
set cut_margin 0.2
set cut_wires 0
set cut_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set shorten {}
    set remove {}
    foreach sbox [$swire getWires] {
      set x0 [expr {double([$sbox xMin]) / $dbu}]
      set x1 [expr {double([$sbox xMax]) / $dbu}]
      set y0 [expr {double([$sbox yMin]) / $dbu}]
      set y1 [expr {double([$sbox yMax]) / $dbu}]
      foreach cut $row_end_cuts {
        lassign $cut cut_x0 cut_x1 row_top
        set cut_y [expr {$row_top + $cut_margin}]
        if {$x0 < $cut_x0 - 1e-3 || $x1 > $cut_x1 + 1e-3 || $y1 <= $cut_y} {
          continue
        }
        if {[$sbox isVia] || $y0 >= $cut_y} {
          lappend remove $sbox
        } else {
          lappend shorten [list $sbox [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] \
            [expr {round($cut_y * $dbu)}] [$sbox getWireShapeType]]
        }
        break
      }
    }
    foreach item $shorten {
      lassign $item sbox layer bx0 by0 bx1 by1 shape_type
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $by1 $shape_type
      incr cut_wires
    }
    foreach sbox $remove {
      odb::dbSBox_destroy $sbox
      incr cut_vias
    }
  }
}
puts "pdn: [llength $row_end_cuts] row-end strap groups end above their rows, $cut_wires straps shortened,\
  $cut_vias shapes above them removed"

# ground over the sensor
# The sensor grid cuts the core straps around the sensor on M8 and M9, and pdngen will not
# share a ground strap with a macro grid (PDN-0179). The cut VSS straps are joined again
# across the sensor by hand, and dropped onto the sensor's VSS pins.
set ground [$block findNet VSS]
set sensor_box [[lindex [find_instances $sensor_cell] 0] getBBox]
set bridge_wire [odb::dbSWire_create $ground ROUTED]
set bridges {M8 {} M9 {}}
foreach layer_name {M8 M9} {
  set pieces [dict create]
  foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M8"} {
        set track [list [$box yMin] [$box yMax]]
        set span [list [$box xMin] [$box xMax]]
      } else {
        set track [list [$box xMin] [$box xMax]]
        set span [list [$box yMin] [$box yMax]]
      }
      dict lappend pieces $track $span
    }
  }
  dict for {track spans} $pieces {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set gap_start [lindex $spans [expr {$index - 1}] 1]
      set gap_end [lindex $spans $index 0]
      if {$layer_name eq "M8"} {
        set covers [expr {$gap_start <= [$sensor_box xMin] && $gap_end >= [$sensor_box xMax]}]
        set rect [list $gap_start [lindex $track 0] $gap_end [lindex $track 1]]
      } else {
        set covers [expr {$gap_start <= [$sensor_box yMin] && $gap_end >= [$sensor_box yMax]}]
        set rect [list [lindex $track 0] $gap_start [lindex $track 1] $gap_end]
      }
      if {$covers} {
        odb::dbSBox_create $bridge_wire [[ord::get_db_tech] findLayer $layer_name] {*}$rect STRIPE
        dict lappend bridges $layer_name $rect
      }
    }
  }
}

proc drop_vias {wire via_name rect pitch} {
  lassign $rect x0 y0 x1 y1
  set via [[ord::get_db_tech] findVia $via_name]
  set step [microns_to_dbu $pitch]
  set margin [microns_to_dbu 0.06]
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $step} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $step} {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
  }
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set rect [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  if {[lindex $rect 0] >= [lindex $rect 2] || [lindex $rect 1] >= [lindex $rect 3]} {
    return {}
  }
  return $rect
}

set sensor [lindex [find_instances $sensor_cell] 0]
set sensor_ground_pins {}
foreach mpin [[[$sensor findITerm VSS] getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend sensor_ground_pins [list \
      [expr {[$sensor_box xMin] + [$box xMin]}] [expr {[$sensor_box yMin] + [$box yMin]}] \
      [expr {[$sensor_box xMin] + [$box xMax]}] [expr {[$sensor_box yMin] + [$box yMax]}]]
  }
}
foreach m8 [dict get $bridges M8] {
  foreach pin $sensor_ground_pins {
    set rect [overlap $m8 $pin]
    if {$rect ne {}} {
      drop_vias $bridge_wire VIA78 $rect 0.1
    }
  }
  foreach m9 [dict get $bridges M9] {
    set rect [overlap $m8 $m9]
    if {$rect ne {}} {
      drop_vias $bridge_wire VIA89 $rect 0.114
    }
  }
}

# supply ports
# The top lands its bumps on the M9 straps, so each supply gets a port whose pins are its M9 straps, the
# sensor's own straps for VDD_SENSOR and the joined straps across the sensor for VSS.
set top_supply_layer [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS VDD_SENSOR} {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_supply_layer} {
        continue
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $top_supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
  if {![llength [$port getBPins]]} {
    error "pdn: $net_name has no M9 strap for its port"
  }
}
