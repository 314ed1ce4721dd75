set ::env(CORNERS) SS
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/setup.tcl
source flow/clutha_hle/route.tcl

set base_dir $::env(BASE_DIR)
set patch_file $::env(PATCH_FILE)
foreach file [list $base_dir/6_final.odb $patch_file] {
  if {![file exists $file]} {
    error "metal_eco: missing $file"
  }
}
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patch
# Each row joins one pin of a spare, or of a base cell whose input moves to the new logic, to a net. The nets
# that lose or gain a pin are the only ones routed again.
# A net that a spare's output drives in the patch is new. Every other net must already be in the base, so that
# a base whose net names differ from the patch's stops here rather than gaining a floating net.
set stream [open $patch_file]
set new_nets {}
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[string match spare_* [lindex $fields 0]] && [lindex $fields 2] in {Y QN H L}} {
    lappend new_nets [lindex $fields 3]
  }
}
close $stream

set touched {}
set rows 0
set stream [open $patch_file]
gets $stream header
if {$header ne "instance,cell,pin,net"} {
  error "metal_eco: $patch_file does not start with instance,cell,pin,net"
}
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    error "metal_eco: unreadable patch line '$line'"
  }
  lassign $fields inst_name cell_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  if {[[$inst getMaster] getName] ne $cell_name} {
    error "metal_eco: $inst_name is [[$inst getMaster] getName], the patch says $cell_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_eco: $cell_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" && $net_name ni $new_nets} {
    error "metal_eco: net $net_name of the patch is not in the base"
  } elseif {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  } elseif {$net_name in $new_nets && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0
            && [lsearch -exact $touched $net_name] < 0} {
    error "metal_eco: net $net_name, which a spare drives in the patch, is already in the base"
  }
  set old_net [$iterm getNet]
  incr rows
  if {$old_net ne "NULL" && [$old_net getName] eq $net_name} {
    continue
  }

  # spares and their tie nets are dont_touch, which odb honours on a reconnection
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held_net [list $old_net $net] {
    if {$held_net ne "NULL" && [$held_net isDoNotTouch]} {
      $held_net setDoNotTouch 0
      lappend restore_net_flags $held_net
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend touched [$old_net getName]
  }
  $iterm connect $net
  lappend touched $net_name
  $inst setDoNotTouch $inst_held
  puts "metal_eco: $inst_name/$pin_name from [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] to $net_name"
}
close $stream
if {[info exists restore_net_flags]} {
  foreach net $restore_net_flags {
    $net setDoNotTouch 1
  }
}
set touched [lsort -unique $touched]
puts "metal_eco: $rows patch rows, [llength $touched] nets touched: $touched"

foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router crashes on a database that has been routed before (setAccessPoint), so the touched nets are
# routed in a session of their own that reads this DEF.
write_db $build_dir/7_eco_patched.odb
write_def $build_dir/7_eco_patched.def
puts "metal_eco: touched [join $touched " "]"
set stream [open $build_dir/7_eco_touched.txt w]
puts $stream [join $touched "\n"]
close $stream
