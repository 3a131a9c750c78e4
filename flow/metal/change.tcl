# Metal-only change on a finished block: connections from the change's lists
set previous_stage 9_final
source [file join [file dirname [info script]] .. setup.tcl]

set eco_dir [file normalize $::env(ECO_LAYOUT_DIR)]
file mkdir $eco_dir

proc read_connections {file} {
  set connections {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "$file: unparsed line: $line"
    }
    lappend connections $line
  }
  close $channel
  return $connections
}

# Connections
# The spare cells and their tie nets are held dont_touch, which also stops
# edits by script, so each is released for its edit and held again.
set touched [dict create]
set made 0
set moved 0
foreach file [list $::env(ECO_SPARES_USED) $::env(ECO_REWIRED)] {
  foreach connection [read_connections $file] {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$file: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$file: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "$file: no net $net_name, and new nets start with eco_"
      }
      set net [odb::dbNet_create $block $net_name]
      incr made
    }
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach edited [list $old $net] {
      if {$edited ne "NULL"} {
        dict set touched [$edited getName] [list $edited [$edited isDoNotTouch]]
        $edited setDoNotTouch 0
      }
    }
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    incr moved
  }
}
dict for {name entry} $touched {
  lassign $entry net held
  $net setDoNotTouch $held
}
puts "change: $moved pins connected, $made new nets, [dict size $touched] nets touched"

# Nets to route again
# Every net whose pins changed loses its wiring, which the held routing step
# then lays afresh.
set channel [open $eco_dir/nets.txt w]
puts $channel "# Nets whose pins the metal change moved, routed again with every other net held"
foreach name [lsort [dict keys $touched]] {
  set net [lindex [dict get $touched $name] 0]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel "$name [llength [$net getITerms]]"
}
close $channel

write_db $eco_dir/change.odb
write_def $eco_dir/change.def
