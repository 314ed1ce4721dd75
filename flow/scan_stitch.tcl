set block [ord::get_db_block]
set chain_file [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clutha_hle"}]/scan_chains.txt
set chain_count 16
set axi_chain 15
set column_width [expr {5 * [$block getDbUnitsPerMicron]}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# walk back through clock gates and buffers to the clock port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# The flow may have buffered the ports, so the chain joins the net behind any buffers.
proc scan_input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# An unstitched scan output is a constant from a tie cell that other constants may share. The buffer
# nearest the tie cell takes the chain's last net instead, else the port itself does.
proc scan_output_join {port_name last_net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  set buffer ""
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: $port_name has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set buffer $inst
    set net [[$inst findITerm A] getNet]
  }
  if {![string match TIE* [[$inst getMaster] getName]]} {
    error "scan_stitch: $port_name is driven by [$inst getName], not by a tie cell"
  }

  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $last_net
  } else {
    $port connect $last_net
  }
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Each chain snakes down and up columns of its region, so that it starts and ends on the north edge.
proc scan_serpentine {entries column_width} {
  set entries [lsort -integer -index 1 $entries]
  set width [expr {[lindex $entries end 1] - [lindex $entries 0 1]}]
  set columns [expr {2 * max(1, round(double($width) / (2 * $column_width)))}]
  set count [llength $entries]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $entries [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -increasing -index 2 $members]
    }
  }
  return [lmap entry $order {lindex $entry 0}]
}

proc scan_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# scan flops by clock
set flops [dict create clk {} axi_clk {}]
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  # spare flops stay outside every chain
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend unscanned $inst
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [scan_name $inst] is clocked from '$clock', not from clk or axi_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# regions
# The core clock's flops are cut into strips of equal count from west to east, and each strip goes to
# the chain whose scan pins come next along the north edge.
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $axi_chain} {
    continue
  }
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend core_chains [list $chain [$box xMin]]
}
set core_chains [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $core_chains]] {lindex $entry 0}]

set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set core_count [llength $core_flops]
set strips [llength $core_chains]
set chain_order [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
  set members [lrange $core_flops [expr {$strip * $core_count / $strips}] [expr {($strip + 1) * $core_count / $strips - 1}]]
  dict set chain_order [lindex $core_chains $strip] [scan_serpentine $members $column_width]
}
dict set chain_order $axi_chain [scan_serpentine [dict get $flops axi_clk] $column_width]

# A chain that ends on a synchroniser's first stage would give that stage a second load at the port.
dict for {chain order} $chain_order {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *.stage1_q* [scan_name [lindex $order $last]]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  dict set chain_order $chain $order
}

# stitch
set report [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chain_order $chain]
  set clock [expr {$chain == $axi_chain ? "axi_clk" : "clk"}]
  set previous_net [scan_input_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  scan_output_join "scan_out\[$chain\]" $previous_net

  puts $report "chain $chain $clock [llength $order]"
  foreach inst $order {
    puts $report [scan_name $inst]
  }
  puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
}
# scan enable tree
# Each run of enable_group flops along a chain gets its own buffer at the run's centre, and each chain one
# buffer at the centre of its runs, so that no enable net is wider than the largest of those fanouts.
set enable_group 48
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set enable_root [scan_input_net scan_en]
proc scan_centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc scan_enable_buffer {name input_net members} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::enable_master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation {*}[scan_centroid $members]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}
set enable_buffers 0
dict for {chain order} $chain_order {
  set groups {}
  for {set start 0} {$start < [llength $order]} {incr start $enable_group} {
    lappend groups [lrange $order $start [expr {$start + $enable_group - 1}]]
  }
  lassign [scan_enable_buffer scan_enable_chain$chain $enable_root [concat {*}$groups]] chain_buffer chain_net
  incr enable_buffers
  set group_index 0
  foreach group $groups {
    lassign [scan_enable_buffer scan_enable_chain${chain}_group$group_index $chain_net $group] group_buffer group_net
    foreach inst $group {
      [$inst findITerm SE] connect $group_net
    }
    incr group_index
    incr enable_buffers
  }
}
puts "scan_stitch: scan_en reaches the flops through $enable_buffers buffers, at most $enable_group flops each"

foreach inst $unscanned {
  puts $report "unscanned [scan_name $inst]"
  puts "scan_stitch: [scan_name $inst] ([[$inst getMaster] getName]) has no scan twin and is left out"
}
close $report
