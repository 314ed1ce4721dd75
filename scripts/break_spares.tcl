set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clutha_hle"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# one spare moved by a site, another spare's output joined to a signal net
set moved ""
set connected ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *TIE* $name]} {
    continue
  }
  if {$moved eq ""} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    set moved $name
  } elseif {$connected eq "" && [string match *INV* $name]} {
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect [[$block findBTerm req_ready] getNet]
    set connected $name
    break
  }
}
puts "break_spares: moved $moved, connected $connected to req_ready"
write_db $::env(BROKEN_DATABASE)
