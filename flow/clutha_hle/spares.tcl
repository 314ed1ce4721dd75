# Spare cells for metal-only changes (the plan, Spare cells). Every cluster holds the same mix, placed FIXED
# before global placement, with every input tied low and every output left open. The spare flops hang on the
# clk tree from the start, so that the tree builder clocks them as registers and a metal-only change needs no
# new clock wire. They are left free of dont_touch until the tree is built, since the tree builder stops on a
# dont_touch sink (ODB-0370).

set spare_mix {
  NAND2xp5 2 NAND2x1 2 NOR2xp33 2 NOR2x1 2 INVx1 2 INVx2 2 INVx4 1 BUFx2 2 BUFx4 1
  AO22x1 2 AOI22xp5 2 XOR2xp5 2 SDFHx1 3 SDFHx2 2
}
set spare_vt L
set spare_tie_cell TIELOx1
# one tie cell for at most this many spare inputs
set spare_tie_fanout 16
# a cluster spreads over rows of at most this width
set spare_row_width 6.0
set spare_clock_net clk

# cluster centres
# eight along the north band, 39.7 um apart, and four down each band and each bank channel, 31.5 um apart
proc spare_cluster_centres {} {
  global core_x0 core_y0 core_x1 core_y1 bank_row_x0 bank_row_width bank_row_height bank_count bank_width \
    pair_width channel_width sensor_gap
  set bank_row_top [expr {$core_y0 + $bank_row_height}]
  set centres {}
  set north_y [expr {($bank_row_top + $core_y1) / 2.0}]
  set north_count 8
  set north_pitch [expr {($core_x1 - $core_x0) / $north_count}]
  for {set i 0} {$i < $north_count} {incr i} {
    lappend centres [list north$i [expr {$core_x0 + ($i + 0.5) * $north_pitch}] $north_y]
  }
  set row_ys {}
  for {set i 0} {$i < 4} {incr i} {
    lappend row_ys [expr {$core_y0 + ($i + 0.5) * $bank_row_height / 4.0}]
  }
  set west_x [expr {($core_x0 + $bank_row_x0) / 2.0}]
  set east_x [expr {($bank_row_x0 + $bank_row_width + $core_x1) / 2.0}]
  set columns [list west $west_x east $east_x]
  for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
    set channel_x [expr {$bank_row_x0 + $pair * $pair_width + $bank_width + $channel_width / 2.0}]
    if {$pair >= $bank_count / 4} {
      set channel_x [expr {$channel_x + $sensor_gap}]
    }
    lappend columns channel$pair $channel_x
  }
  foreach {column x} $columns {
    set index 0
    foreach y $row_ys {
      lappend centres [list $column$index $x $y]
      incr index
    }
  }
  return $centres
}

# free sites
# A spare may not overlap a placed cell, a macro or its halo, or a placement blockage, and stands on a row.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

proc place_spare_cells {} {
  global spare_mix spare_vt spare_tie_cell spare_tie_fanout spare_row_width spare_clock_net
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $spare_clock_net]
  if {$clock_net eq "NULL"} {
    error "spares: no net $spare_clock_net"
  }
  set tie_master [$db findMaster ${spare_tie_cell}_ASAP7_75t_$spare_vt]
  set masters {}
  foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$spare_vt"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set rows [$block getRows]
  set row_width [expr {round($spare_row_width * $dbu)}]
  set boxes [spare_obstacles]
  set placed {}
  set tie_nets {}
  foreach centre [spare_cluster_centres] {
    lassign $centre cluster centre_x centre_y
    set cx [expr {round($centre_x * $dbu)}]
    set cy [expr {round($centre_y * $dbu)}]

    # rows nearest the centre first
    set candidates {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMin] <= $cx - $row_width / 2 && [$box xMax] >= $cx + $row_width / 2} {
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] $row]
      }
    }
    set candidates [lsort -integer -index 0 $candidates]

    # inputs to tie
    set inputs 0
    foreach master $masters {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
          incr inputs
        }
      }
    }
    set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set cluster_masters [concat [lrepeat $tie_count $tie_master] $masters]

    # cells left to right, row by row
    set locations {}
    set pending $cluster_masters
    foreach candidate $candidates {
      if {![llength $pending]} {
        break
      }
      set row [lindex $candidate 1]
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set row_x0 [$box xMin]
      set x [expr {$row_x0 + (($cx - $row_width / 2 - $row_x0) / $site_width) * $site_width}]
      set x_end [expr {$x + $row_width}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      while {[llength $pending] && $x < $x_end} {
        set master [lindex $pending 0]
        set width [$master getWidth]
        if {$x + $width <= $x_end && [spare_free $boxes $x $y0 [expr {$x + $width}] $y1]} {
          lappend locations [list $master $x $y0 [$row getOrient]]
          lappend boxes [list $x $y0 [expr {$x + $width}] $y1]
          set pending [lrange $pending 1 end]
          incr x $width
        } else {
          incr x $site_width
        }
      }
    }
    if {[llength $pending]} {
      error "spares: cluster $cluster at ($centre_x, $centre_y) has no room for [llength $pending] cells"
    }

    # instances, ties and clock
    set ties {}
    set index 0
    set tie_loads 0
    foreach location $locations {
      lassign $location master x y orient
      set kind [string map {_ASAP7_75t_ _} [$master getName]]
      set inst [odb::dbInst_create $block $master spare_${cluster}_[incr index]_[lindex [split $kind _] 0]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$master eq $tie_master} {
        set net [odb::dbNet_create $block spare_${cluster}_tie[llength $ties]]
        [$inst findITerm L] connect $net
        lappend ties $net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        $iterm connect [lindex $ties [expr {$tie_loads / $spare_tie_fanout}]]
        incr tie_loads
      }
      lappend placed $inst
    }
    lappend tie_nets {*}$ties
  }

  # global_connect passes over dont_touch cells, so the supplies come first
  global_connect
  foreach net $tie_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
  }
  return $placed
}

# the spares as placed, one line each, for the own check and the hand-off list
proc write_spare_list {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $file_name w]
  puts $stream "instance,cell,x_um,y_um,orientation,tie_nets"
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_*_tie* [$net getName]]} {
        lappend nets [$net getName]
      }
    }
    puts $stream [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [join [lsort -unique $nets] " "]]
    incr count
  }
  close $stream
  return $count
}

# spare flops under dont_touch once the tree is built
proc hold_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}
