set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clutha_hle"}]
set handoff_dir $build_dir/views
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set sdc_file constraints/clutha_hle_$mode.sdc
set procedure_file /opt/signoff/sdc.tcl
set out_file $handoff_dir/clutha_hle_${mode}_$corner.sdc
foreach file [list $sdc_file $build_dir/6_final.odb $build_dir/6_final.spef] {
  if {![file exists $file]} {
    error "handoff_sdc: missing $file"
  }
}

# the mode's constraints on the final layout at one corner
# Sign-off reads the SDC in a session of its own for each corner, after the parasitics, and the procedure picks
# the reference registers afresh in each. The nearest registers differ from corner to corner, so the hand-off
# holds one SDC for each mode and corner, resolved in the same way.
read_db $build_dir/6_final.odb
load_layer_rc
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_file

# reference pins
# The variables that the SDC set from at_mean_arrival still hold the procedure's answers.
proc reference_words {variable} {
  if {![info exists ::$variable]} {
    error "handoff_sdc: $::sdc_file sets $variable, but the session has no such variable"
  }
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "handoff_sdc: $variable is '$words', not a clock with a reference pin; is the tree built?"
  }
  lassign $words -> clock -> pin
  return [list $clock [sta::get_full_name $pin] $pin]
}

# arrival of the reference pin against the mean
set figures [dict create]
proc corner_figures {clock pin} {
  global figures corner
  if {![dict exists $figures $clock]} {
    lassign [::clock_arrival::measure $clock] -> -> means
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
    dict set figures $clock [format "%.2f ps at %s against a mean of %.2f ps" [sta::time_sta_ui $arrival] $corner \
      [sta::time_sta_ui [dict get $means $corner]]]
  }
  return [dict get $figures $clock]
}

# comments
# A comment block that speaks of a flow variable loses those sentences, since the hand-off has no such variable.
proc comment_lines {block} {
  if {![string match *::* [join $block]]} {
    return $block
  }
  set text [regsub -all {\s+} [join [lmap line $block {string trimleft [string range $line 1 end]}]] " "]
  set kept {}
  foreach sentence [split [regsub -all {([.!?]) } $text "\\1\n"] \n] {
    if {![string match *::* $sentence]} {
      lappend kept $sentence
    }
  }
  set lines {}
  set line "#"
  foreach word [split [join $kept " "] " "] {
    if {[string length "$line $word"] > 110 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  if {$line ne "#"} {
    lappend lines $line
  }
  return $lines
}

proc dedent {text} {
  set lines [split [string trim $text \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] ne ""} {
      set indent [expr {min($indent, [string length $line] - [string length [string trimleft $line]])}]
    }
  }
  return [join [lmap line $lines {string range $line $indent end}] \n]
}

# commands
proc resolve_command {command} {
  global references procedure_file
  if {[regexp {^source\s+(\S+)$} $command -> file]} {
    if {$file ne $procedure_file} {
      error "handoff_sdc: '$command' sources a file that the hand-off can't hold"
    }
    set lines {}
    foreach variable [dict keys $references] {
      lassign [dict get $references $variable] clock name pin
      lappend lines "# $clock counts from the register nearest its mean arrival, $name"
      lappend lines "# ([corner_figures $clock $pin])"
    }
    return $lines
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
    if {![dict exists $references $variable] || [lindex [dict get $references $variable] 0] ne $clock} {
      error "handoff_sdc: '$command' was not seen ahead"
    }
    return {}
  }
  if {[regexp {^if\s} $command]} {
    if {[catch {llength $command} count] || $count != 3} {
      error "handoff_sdc: only a plain if without else is resolved: $command"
    }
    if {[uplevel #0 [list expr [lindex $command 1]]]} {
      return [resolve_text [dedent [lindex $command 2]]]
    }
    return {}
  }

  foreach {match variable} [regexp -all -inline {\{\*\}\$(\w+)} $command] {
    if {![dict exists $references $variable]} {
      error "handoff_sdc: {*}\$$variable has no resolved value: $command"
    }
    lassign [dict get $references $variable] clock name
    set command [string map [list $match "-clock $clock -reference_pin \[get_pins {$name}\]"] $command]
  }
  foreach word {:: {{*}}} {
    if {[string first $word $command] >= 0} {
      error "handoff_sdc: '$word' left unresolved in: $command"
    }
  }
  if {[regexp {\m(at_mean_arrival|mean_clock_arrival|clock_arrival|source|proc)\M} $command -> word]} {
    error "handoff_sdc: '$word' left unresolved in: $command"
  }
  if {[regexp {(^|[\s\{\["])[/~][A-Za-z]} $command]} {
    error "handoff_sdc: a file path left in: $command"
  }
  return [split $command \n]
}

proc resolve_text {text} {
  set lines {}
  set comments {}
  set command ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$command eq "" && ($trimmed eq "" || [string index $trimmed 0] eq "#")} {
      if {$trimmed eq ""} {
        lappend lines {*}[comment_lines $comments] ""
        set comments {}
      } else {
        lappend comments $trimmed
      }
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      lappend lines {*}[comment_lines $comments] {*}[resolve_command [string trimright $command]]
      set comments {}
      set command ""
    }
  }
  if {$command ne ""} {
    error "handoff_sdc: incomplete command at the end: $command"
  }
  return [concat $lines [comment_lines $comments]]
}

set source_text [read [set channel [open $sdc_file]]]
close $channel
set references [dict create]
foreach {-> variable clock} [regexp -all -inline -line {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $source_text] {
  set resolved [reference_words $variable]
  if {[lindex $resolved 0] ne $clock} {
    error "handoff_sdc: $variable names [lindex $resolved 0], not $clock"
  }
  dict set references $variable $resolved
}
if {![dict size $references]} {
  error "handoff_sdc: $sdc_file takes no budget from at_mean_arrival"
}

# hand-off file
set lines [resolve_text $source_text]
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
file mkdir $handoff_dir
set channel [open $out_file.new w]
puts $channel "# clutha_hle in $mode mode at $corner, resolved on the final layout by make views for hand-off (generated, not to be"
puts $channel "# edited). The clock trees are built, and the port budgets count from the register clock pins named below."
puts $channel ""
puts $channel [join $lines \n]
close $channel
file rename -force $out_file.new $out_file
dict for {variable resolved} $references {
  lassign $resolved clock name pin
  puts "handoff_sdc: $mode $corner $clock from $name, [corner_figures $clock $pin]"
}
puts "handoff_sdc: $out_file written"
