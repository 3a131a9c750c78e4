# Scan: swap flops for SDFH, first global placement, stitch chains by clock gate and location
set previous_stage 3_pdn
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap flops
# The scan flops have two more pins than the plain ones, so each flop is
# rebuilt in place under its own name with the same nets, and SE goes to
# scan_en.
set scan_flops {}
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {![regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> cell flavor]} {
    continue
  }
  if {![dict exists $scan_swap $cell]} {
    if {[string match SDFH* $cell]} {
      lappend scan_flops $inst
    } elseif {[string match DFF* $cell]} {
      incr plain_left
      puts "no scan twin for [$inst getName] ($cell)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block [$db findMaster "[dict get $scan_swap $cell]_ASAP7_75t_$flavor"] $name]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
}
if {$plain_left > 0} {
  error "$plain_left flops have no scan twin"
}
global_connect
puts "scan flops: [llength $scan_flops]"

# Clock gates
# The gates that synthesis inferred have SE tied low. Every gate must pass the
# clock while shifting, so each SE goes to scan_en.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved
  }
}
puts "clock gates moved to scan_en: $gates_moved"

# First global placement
global_placement -density $place_density

# Clock domains
# A flop belongs to the clock port that its CLK pin reaches back through
# clock buffers and gates.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next eq "NULL"} {
      set next [$gate findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Clock gate above a flop, or the root
proc clock_gate_of {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return root
}

# Chain order
# A chain runs through the flops of one clock gate before it moves to the
# next, so that nearly every link joins two flops on the same branch of the
# tree. Ordered by location alone, most links crossed from one gated branch
# to another, and the skew between branches took some 6,000 hold buffers on
# the direct QN to SI wires (run route_03). The gates are visited along
# horizontal stripes by the centre of their flops, west to east and back, and
# the flops of a gate in the same way. A synchronizer's first stage always
# shifts straight into its second stage, which is never the last in a chain.
set stripe [expr {round($scan_stripe * $dbu)}]
set units(core_clk) {}
set units(fabric_clk) {}
set second_stages {}
foreach flop $scan_flops {
  set name [$flop getName]
  if {[regexp [format {^(.*)\.%s((?:\\?\[[0-9]+\\?\])?(?:\$.*)?)$} $sync_first_stage] $name -> path register]} {
    set second [$block findInst "$path.$sync_second_stage$register"]
    if {$second eq "NULL"} {
      error "no second stage for synchronizer flop $name"
    }
    dict set second_stages $name $second
    dict set second_stages [$second getName] ""
  }
}
set gate_x {}
set gate_y {}
set gate_count {}
foreach flop $scan_flops {
  set name [$flop getName]
  set members [list $flop]
  if {[dict exists $second_stages $name]} {
    if {[dict get $second_stages $name] eq ""} {
      continue
    }
    lappend members [dict get $second_stages $name]
  }
  set domain [clock_port $flop]
  if {$domain ni {core_clk fabric_clk}} {
    error "flop $name is clocked from '$domain'"
  }
  set gate "$domain/[clock_gate_of $flop]"
  lassign [$flop getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  lappend units($domain) [list $gate $row $key $members]
  dict incr gate_count $gate
  dict set gate_x $gate [expr {([dict exists $gate_x $gate] ? [dict get $gate_x $gate] : 0) + $x}]
  dict set gate_y $gate [expr {([dict exists $gate_y $gate] ? [dict get $gate_y $gate] : 0) + $y}]
}
set gate_rank {}
set gate_keys {}
dict for {gate count} $gate_count {
  set x [expr {[dict get $gate_x $gate] / $count}]
  set y [expr {[dict get $gate_y $gate] / $count}]
  set row [expr {$y / $stripe}]
  lappend gate_keys [list $gate $row [expr {$row % 2 == 0 ? $x : -$x}]]
}
set rank 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $gate_keys]] {
  dict set gate_rank [lindex $entry 0] $rank
  incr rank
}
foreach domain {core_clk fabric_clk} {
  set ranked {}
  foreach unit $units($domain) {
    lappend ranked [list [dict get $gate_rank [lindex $unit 0]] {*}[lrange $unit 1 end]]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  set units($domain) [lsort -integer -index 0 $ranked]
}
puts "clock gates along the chains: [dict size $gate_count]"

# Stitch
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low; that driver is dropped once unloaded.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  while {[$old getBTermCount] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    if {[llength $inputs] != 1} {
      break
    }
    set old [lindex $inputs 0]
  }
  return [llength $flops]
}

# Direction of a chain
# Every scan pin is on the west edge. The output budget leaves a chain's last
# flop some 120 ps less for its wire to the pin than the input budget leaves
# the first, and at 625 ps chain 0's last flop, 320 um east of its pin, missed
# by 44 ps after the tree (run route_13). A chain whose end lies east of its
# start is shifted the other way, unless it would then end on a
# synchronizer's second stage.
proc chain_flops {units} {
  set first [lindex $units 0 3 0]
  set last [lindex $units end 3 end]
  if {[lindex [$last getLocation] 0] > [lindex [$first getLocation] 0] && [llength [lindex $units 0 3]] == 1} {
    set units [lreverse $units]
  }
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 3]
  }
  return $flops
}

set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil([llength $units(core_clk)] / double($core_chains)))}]
set chain 0
set chain_units {}
set count 0
set report [open $report_dir/scan_chains.txt w]
foreach unit $units(core_clk) {
  lappend chain_units $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= $per_chain && $chain < $core_chains - 1} {
    puts $report "chain $chain core_clk [stitch_chain $chain [chain_flops $chain_units]]"
    incr chain
    set chain_units {}
    set count 0
  }
}
puts $report "chain $chain core_clk [stitch_chain $chain [chain_flops $chain_units]]"
set flops {}
foreach unit $units(fabric_clk) {
  lappend flops {*}[lindex $unit 3]
}
puts $report "chain $fabric_chain fabric_clk [stitch_chain $fabric_chain $flops]"
close $report

# Results
write_db $layout_dir/4_scan.odb
write_def $layout_dir/4_scan.def
