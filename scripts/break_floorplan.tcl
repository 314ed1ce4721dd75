set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clutha_hle"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# bank 0's tag macro turned to face away from its channel
set tag [$block findInst {gen_bank[0].u_bank.u_tag.u_macro}]
if {$tag eq "NULL"} {
  set tag [$block findInst {gen_bank\[0\].u_bank.u_tag.u_macro}]
}
$tag setPlacementStatus PLACED
$tag setOrient [expr {[$tag getOrient] eq "MY" ? "R0" : "MY"}]
$tag setPlacementStatus FIRM

# one flop dropped into the sensor halo, 2 um west of the sensor
set sensor [[$block findInst u_sensor] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$sensor xMin] - 2 * [$block getDbUnitsPerMicron]}] [expr {[$sensor yMin] + 5 * [$block getDbUnitsPerMicron]}]
    puts "break_floorplan: moved [$inst getName] into the sensor halo"
    break
  }
}

# every other standard cell swapped to its SLVT twin
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "break_floorplan: swapped $swapped cells to SLVT"

# the sensor supply's port removed
odb::dbBTerm_destroy [$block findBTerm VDD_SENSOR]
puts "break_floorplan: removed the VDD_SENSOR port"

# one signal net given a 10 um wire on M8, which carries supplies only
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    set location [[lindex [$net getITerms] 0] getAvgXY]
    lassign $location found x y
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
    $encoder end
    puts "break_floorplan: [$net getName] given a wire on M8"
    break
  }
}

write_db $build_dir/broken_floorplan.odb
