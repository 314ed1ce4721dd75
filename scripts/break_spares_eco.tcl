foreach name {DATABASE SPARE_PATCH BREAK BROKEN_DATABASE} {
  if {![info exists ::env($name)]} {
    error "break_spares_eco: $name is not set"
  }
}
if {$::env(BREAK) ni {free used}} {
  error "break_spares_eco: BREAK is '$::env(BREAK)', not free or used"
}

# used spares and their rows, in patch order
set used {}
set stream [open $::env(SPARE_PATCH)]
gets $stream
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line ,] inst_name cell_name pin_name net_name
  if {[string match spare_* $inst_name]} {
    dict lappend used $inst_name [list $pin_name $net_name]
  }
}
close $stream
if {![dict size $used]} {
  error "break_spares_eco: $::env(SPARE_PATCH) uses no spare"
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  $inst setDoNotTouch 0
  foreach held [list $old_net $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  puts "break_spares_eco: [$inst getName]/[[$iterm getMTerm] getName] from [$old_net getName] to [$net getName]"
}

# a free spare beside the first used one takes a live net of the change on its first input
set first [lindex [dict keys $used] 0]
if {$::env(BREAK) eq "free"} {
  regexp {^(spare_[^_]+)_} $first -> cluster
  set live_net [$block findNet [lindex [dict get $used $first] end 1]]
  set broken ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${cluster}_* $name] || [string match *TIE* $name] || [dict exists $used $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        reconnect $iterm $live_net
        set broken $name
        break
      }
    }
    if {$broken ne ""} {
      break
    }
  }
  if {$broken eq ""} {
    error "break_spares_eco: no free spare in $cluster"
  }
}

# the first used spare's first input goes to the net of another of its rows
if {$::env(BREAK) eq "used"} {
  set rows [dict get $used $first]
  lassign [lindex $rows 0] pin_name net_name
  set other ""
  foreach row [lrange $rows 1 end] {
    if {[lindex $row 1] ne $net_name} {
      set other [lindex $row 1]
      break
    }
  }
  if {$other eq ""} {
    error "break_spares_eco: $first has a single net in the patch"
  }
  reconnect [[$block findInst $first] findITerm $pin_name] [$block findNet $other]
}

write_db $::env(BROKEN_DATABASE)
