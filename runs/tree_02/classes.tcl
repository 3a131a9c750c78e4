# Run tree_02: the merge tree's path classes on one stage's database
#
# For the class of a way's head into its leaf node's head, and its neighbours,
# the worst setup slack at SS, the worst hold slack at FF, the ends under 25 ps
# of setup and the hold buffers on the class's paths; then insertion and skew
# of the core clock at SS and FF, and the arrival of each leaf node's eleven
# clock gates. It runs in the place-and-route tool, as the layout stages do
# (tools/README.rst), from the repository's top with LAYOUT_DIR naming the
# layout's folder and CLASS_STAGE either 6_cts (placement estimate) or
# 7_groute (global routes), on 4 threads.
# The table goes to standard output; a line that cannot be read stops the run.
set previous_stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "6_cts"}]
source flow/setup.tcl
source flow/corners.tcl
read_constraints_with_tree
if {$previous_stage eq "7_groute"} {
  estimate_parasitics -global_routing
} elseif {$previous_stage eq "6_cts"} {
  estimate_parasitics -placement
} else {
  error "classes: stage $previous_stage is not one this run reads"
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "classes: no instance matches $pattern"
  }
  return $found
}
proc clock_pins {pattern} {
  set pins {}
  foreach inst [insts_matching $pattern] {
    if {[[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm isInputSignal]} {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
    }
  }
  return $pins
}
proc data_pins {pattern} {
  set pins {}
  foreach inst [insts_matching $pattern] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins [sta::db_to_sta_pin [$inst findITerm ENA]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins [sta::db_to_sta_pin [$inst findITerm D]]
    }
  }
  return $pins
}

set way {^u_merger\.g_way\\\[[0-7]\\\]\.u_way\.}
set entry_q [string cat $way {g_entry\\\[[0-3]\\\]\.entry_q}]
set way_head [string cat $way {head_q}]
set way_control [string cat $way {(u_head_gate|g_entry\\\[[0-3]\\\]\.u_gate)\.u_icg|} \
  $way {(read_pointer_q|write_pointer_q|stored_q|head_valid_q)}]
set classes [list \
  "entry to way head" $entry_q $way_head \
  "crossbar to way head" {^u_chunk_buffers\.g_sram\\\[[0-9]+\\\]\.rdata_q} $way_head \
  "way head to its gate enables and pointers" $way_head $way_control \
  "way head to leaf node head" $way_head {^u_merger\.g_leaf\\\[[0-3]\\\]\.u_node\.head_q} \
  "leaf node to inner node" {^u_merger\.g_leaf\\\[[0-3]\\\]\.u_node\.head_q} {^u_merger\.g_inner\\\[[45]\\\]\.u_node\.head_q} \
  "inner node to root" {^u_merger\.g_inner\\\[[45]\\\]\.u_node\.head_q} {^u_merger\.g_inner\\\[6\\\]\.u_node\.head_q} \
  "root to merge output and continuity" {^u_merger\.g_inner\\\[6\\\]\.u_node\.head_q} {^u_merger\.(write_|out_valid)|^u_continuity\.}]

set hold_insts [insts_matching {^hold[0-9]+$}]
set hold_names {}
foreach inst $hold_insts {
  dict set hold_names [$inst getName] 1
}
puts [format "stage %s, layout %s" $previous_stage $layout_dir]
puts [format "hold buffers in the layout %d" [llength $hold_insts]]
puts [format "%-42s %6s %9s %6s %9s %6s %7s" class ends setup_SS "<25ps" hold_FF "<0" buffers]
foreach {name from to} $classes {
  set starts [clock_pins $from]
  set ends [data_pins $to]
  set setup [find_timing_paths -from $starts -to $ends -path_delay max -scene slow \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set hold [find_timing_paths -from $starts -to $ends -path_delay min -scene fast \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    error "classes: no path in class $name"
  }
  set setup_slacks [lmap end $setup {expr {[$end slack] * 1e12}}]
  set hold_slacks [lmap end $hold {expr {[$end slack] * 1e12}}]
  set near [llength [lsearch -all -inline -regexp $setup_slacks {^-|^[0-9]\.|^1[0-9]\.|^2[0-4]\.}]]
  set under [llength [lsearch -all -inline -regexp $hold_slacks {^-}]]
  # Hold buffers that lie in both the fan-out of the class's starts and the
  # fan-in of its ends
  set forward {}
  foreach cell [get_fanout -from [get_pins -of_objects [get_cells -of_objects $starts] -filter "direction == output"] -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {[dict exists $hold_names $cell_name]} {
      dict set forward $cell_name 1
    }
  }
  set buffers 0
  foreach cell [get_fanin -to $ends -flat -only_cells] {
    if {[dict exists $forward [get_full_name $cell]]} {
      incr buffers
    }
  }
  puts [format "%-42s %6d %9.1f %6d %9.1f %6d %7d" $name [llength $setup] \
    [tcl::mathfunc::min {*}$setup_slacks] $near [tcl::mathfunc::min {*}$hold_slacks] $under $buffers]
}

# Worst setup and hold of the whole block
puts ""
foreach {corner side} {slow max fast min} {
  puts [format "%-4s %s WNS %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [worst_slack -$side -scene $corner]]
}

# Insertion and skew
puts ""
set null [open /dev/null w]
clock_summary $null
close $null
foreach corner {slow fast} {
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clocks core_clk -scenes $corner -digits 1}
    set value ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(setup|hold)? *skew} $line -> value]} {
        break
      }
    }
    if {$value eq "" && ![regexp {(-?[0-9]+\.[0-9]+)\s+(setup|hold) skew} $text -> value]} {
      error "classes: no skew in report_clock_skew -$check at $corner:\n$text"
    }
    puts [format "%-4s core_clk %s skew %s ps" $corner $check $value]
  }
}

# Each leaf node's eleven gates: spread of their clock arrivals at SS
puts ""
for {set leaf 0} {$leaf < 4} {incr leaf} {
  set gates [list "u_merger.g_leaf\\\[$leaf\\\].u_node.u_head_gate.u_icg"]
  foreach w [list [expr {2 * $leaf}] [expr {2 * $leaf + 1}]] {
    lappend gates "u_merger.g_way\\\[$w\\\].u_way.u_head_gate.u_icg"
    for {set e 0} {$e < 4} {incr e} {
      lappend gates "u_merger.g_way\\\[$w\\\].u_way.g_entry\\\[$e\\\].u_gate.u_icg"
    }
  }
  set arrivals {}
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      error "classes: no clock gate $gate"
    }
    lappend arrivals [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] slow]
  }
  puts [format "leaf %d: gate clock arrivals at SS %.1f to %.1f ps" $leaf \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
