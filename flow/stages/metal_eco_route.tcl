set ::env(CORNERS) SS
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/setup.tcl
source flow/clutha_hle/route.tcl

foreach file [list $build_dir/7_eco_patched.def $build_dir/7_eco_touched.txt] {
  if {![file exists $file]} {
    error "metal_eco_route: missing $file"
  }
}
read_def $build_dir/7_eco_patched.def
set block [ord::get_db_block]
set stream [open $build_dir/7_eco_touched.txt]
set touched [lsort [split [string trim [read $stream]] "\n"]]
close $stream
if {![llength $touched]} {
  error "metal_eco_route: no touched net listed"
}

# hold every other wire
# The router moves neighbours and clock trunks when it routes a net among routed ones, whatever their wire type.
# Each other signal and clock net therefore becomes special for the routing, with its shapes as special wires,
# which the router treats as fixed, and its own wire is detached and attached again afterwards unchanged.
set held {}
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $wire]
}
puts "metal_eco_route: [llength $held] nets held with $held_shapes shapes"

# keep-outs at the held corners that an earlier routing came too close to (metal_eco_corners.py)
set keepouts {}
set keepout_file $build_dir/7_eco_keepouts.txt
if {[file exists $keepout_file]} {
  set stream [open $keepout_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      error "metal_eco_route: unreadable keep-out '$line'"
    }
    lassign $line layer_name x1 y1 x2 y2
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2]
  }
  close $stream
}
puts "metal_eco_route: [llength $keepouts] corner keep-outs"

# route the touched nets
# The touched nets stay on M2 to M4, so that the change leaves the masks of M5 and above and of V4 and above
# as release 1.1 has them.
set eco_top_layer M4
set_routing_layers -signal $min_routing_layer-$eco_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$eco_top_layer $lower_layer_adjustment
global_route -congestion_report_file $build_dir/7_eco_congestion.rpt
detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
set drc_count [detailed_route_num_drvs]

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# give the held nets their own wires back
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "metal_eco_route: $drc_count DRC violations, [llength $unrouted] touched nets without a wire $unrouted"
if {[llength $unrouted] > 0} {
  error "metal_eco_route: touched nets left unrouted: $unrouted"
}

# The routed nets go back into the patched database (metal_eco_splice.py), so that the held nets keep the
# base database's own encoding of their wires.
write_db $build_dir/7_eco_routed.odb
