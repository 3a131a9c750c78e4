# Landing check of the finished layout: legal macros and cells, every supply
# pin on its net, every signal net routed, and no router marker or negative
# slack that the pending list does not name
set layout_dir $::env(LAYOUT_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "check_final: FAIL $message"
  incr failures
}

# Open items
# The pending keys are NAME:CHECK or NAME:CHECK:ITEM, with NAME the sign-off
# configuration's file name, so a listed miss of this configuration lets the
# layout land and reach its sign-off run.
if {![info exists ::env(SIGNOFF_CONFIG)]} {
  puts "check_final: FAIL SIGNOFF_CONFIG is not set"
  exit 1
}
set config_name [file rootname [file tail $::env(SIGNOFF_CONFIG)]]
set root [file normalize [file join [file dirname [info script]] ..]]
set pending_files {}
foreach candidate {tb/pending signoff/pending} {
  if {[file exists $root/$candidate]} {
    lappend pending_files $root/$candidate
  }
}
if {[llength $pending_files] > 1} {
  fail "two lists of open items: $pending_files"
}
set pending_keys {}
foreach file $pending_files {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend pending_keys [lindex [split [string trim $line]] 0]
    }
  }
  close $handle
}

proc pending {check} {
  foreach key $::pending_keys {
    set parts [split $key :]
    set name [lindex $parts 0]
    set listed [expr {[llength $parts] > 1 ? [lindex $parts 1] : "*"}]
    if {[string match $name $::config_name] && [string match $listed $check]} {
      return 1
    }
  }
  return 0
}
puts "check_final: configuration $config_name, [llength $pending_keys] pending rows"

read_db $layout_dir/9_final.odb
set block [ord::get_db_block]

# Placement and macros
if {[catch {check_placement} message]} {
  fail "placement: $message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "instance [$inst getName] is not placed"
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins on no net"
}

# Routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  fail "$unrouted signal nets without wires"
}

# SLVT share of instances, without taps, fill and macros
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP"
      || [string match "FILLER*" $name] || [string match "TAPCELL*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr instances
  if {[string match "*_SL" $name]} {
    incr slvt
  }
}
set slvt_share [expr {$instances > 0 ? 100.0 * $slvt / $instances : 100.0}]
puts [format "check_final: %d instances, %d SLVT (%.1f%%)" $instances $slvt $slvt_share]
if {$slvt_share > 25.0} {
  fail [format "SLVT share %.1f%% over 25%%" $slvt_share]
}

# Router markers and slack, as the finishing stage measured them
set handle [open $layout_dir/reports/9_final_summary.txt]
set summary [read $handle]
close $handle
set seen_markers 0
set seen_slack 0
foreach line [split $summary "\n"] {
  if {[regexp {^design rule markers\s+(\d+)} $line -> count]} {
    set seen_markers 1
    if {$count > 0 && ![pending routing]} {
      fail "$count design rule markers of the router's checker"
    }
  }
  if {[regexp {^(\w+)\s+(setup|hold)\s+WNS\s+(-?[0-9.]+) ps} $line -> corner kind wns]} {
    incr seen_slack
    if {$wns < 0 && ![pending slack]} {
      fail "$kind slack $wns ps at the $corner corner"
    }
  }
}
if {!$seen_markers || $seen_slack < 4} {
  fail "the finishing summary lacks router or slack lines"
}

if {$failures > 0} {
  puts "check_final: FAIL ($failures)"
  exit 1
}
puts "check_final: PASS"
