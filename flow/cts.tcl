# Clock tree: core and fabric trees, early SRAM clocks, scan enable and reset trees
set previous_stage 5_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

proc inputs_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc outputs_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffers already on a net, as placement left them
proc buffers_below {net} {
  set found {}
  foreach iterm [inputs_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      foreach output [outputs_of $inst] {
        lappend found {*}[buffers_below [$output getNet]]
      }
    }
  }
  return $found
}

# Buffer tree on the net of a driver (a port or an output pin)
# Each level sorts the loads along serpentine stripes, cuts them into groups
# of at most $fanout and gives each group a buffer at its centre. Levels are
# added until the driver sees $fanout loads or fewer.
proc buffer_tree {driver cells fanout prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set stripe [expr {round(10.8 * $dbu)}]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [inputs_of [$driver getNet]] {
      lassign [$iterm getAvgXY] found x y
      set row [expr {$y / $stripe}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
    if {[llength $loads] <= $fanout} {
      return $level
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $members {
        set sum_x [expr {$sum_x + [lindex $load 2]}]
        set sum_y [expr {$sum_y + [lindex $load 3]}]
        lappend pins [sta::db_to_sta_pin [lindex $load 4]]
      }
      set count [llength $members]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name ${prefix}_${level}_$group -net_name ${prefix}_${level}_$group
    }
    incr level
  }
}

# Scan enable and reset trees
# Placement buffers these nets for load alone, which leaves long chains. They
# are rebuilt as shallow trees. scan_en is held constant in both modes, so its
# tree only has to meet the slew limit (repair_design_rules). The reset nets
# fan out from the reset registers, in places through an inverter, and each
# such net gets a tree.
set tree_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_fanout 24
set reset_registers {core_rst fabric_rst}

set tree_drivers [list [$block findBTerm scan_en]]
foreach name $reset_registers {
  foreach inst [$block getInsts] {
    if {[string match "${name}\$*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach output [outputs_of $inst] {
        lappend tree_drivers $output
        foreach load [inputs_of [$output getNet]] {
          set gate [$load getInst]
          if {[string match INV* [[$gate getMaster] getName]]} {
            lappend tree_drivers {*}[outputs_of $gate]
          }
        }
      }
    }
  }
}
set old_buffers {}
foreach driver $tree_drivers {
  lappend old_buffers {*}[buffers_below [$driver getNet]]
}
if {[llength $old_buffers] > 0} {
  remove_buffers [lmap inst $old_buffers {sta::db_to_sta_inst $inst}]
}
set tree_report {}
set index 0
foreach driver $tree_drivers {
  set net [$driver getNet]
  set name [$net getName]
  set loads [llength [inputs_of $net]]
  set levels [buffer_tree $driver $tree_cells $tree_fanout tree$index]
  lappend tree_report [list $name $loads $levels]
  incr index
}
repair_design_rules
detailed_placement

# Trees
# A bound on skew keeps the builder from spending it on timing, and BUFx12
# and larger keep the insertion delay down on the M5 clock wires.
#
# The SRAM clock pins are built early, so that each leads its port registers
# by $macro_clock_lead at the fast corner. A latency on the macro pin is
# built into the tree as skew and then removed. The builder sets it at the
# slow corner, and 100 ps there gave leads of 46.7 to 60 ps at the fast
# corner on route_07. The SRAM bound then kept only 3.6 ps of hold at the
# macro with the least lead, against 6 ps that the top level needs, so the
# macros are now asked for 115 ps. Making the port registers 80 ps late
# instead left 4,800 ends under hold before repair (3,500 this way) and
# missed setup by 63 ps more.
set macro_clock_skew 115

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_clock_latency -$macro_clock_skew [macro_clock_pin $inst]
  }
}

# Shared branches of the merge tree's leaf nodes
# A way's head register captures from its four prefetch entries, and a leaf
# node's head register from its two ways' heads. Left to itself the builder
# hangs each of these eleven clock gates on a branch of its own, and on route_17
# the branches of two leaf nodes parted two levels below the port, which cost
# those paths their setup at SS and some 500 hold buffers at FF (run tree_01).
# One buffer per way drives its head gate and entry gates, and one per leaf
# node drives the node's gate and its two ways' buffers. The builder keeps them
# (set_dont_touch) and builds the tree above them, counting the time behind
# them, so each branch is one sink at the tree's latency target. On route_18
# the class kept over 38 ps of setup at SS at global route, against +3.8 ps on
# route_17, with no hold buffer on it (run tree_02, attempt 1).
# INNER_BRANCHES=1 does the same for the two inner nodes below the root and
# their leaf nodes. It was tried and not kept: the tree below the gates grew
# deeper, and a way's head register into its gate enable missed setup at SS by
# 39 ps at global route (run tree_02, attempt 2). LEAF_BRANCHES=0 builds the
# tree of release 1.5.
proc gate_clock_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no clock gate $name"
  }
  return [sta::db_to_sta_pin [$inst findITerm CLK]]
}
proc pin_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
}
set leaf_branch_cell [setting LEAF_BRANCH_CELL BUFx12f_ASAP7_75t_L]
set leaf_branches {}
if {[setting LEAF_BRANCHES 1]} {
  set gate_path {u_merger.g_%s\[%d\].u_%s.%s.u_icg}
  for {set leaf 0} {$leaf < 4} {incr leaf} {
    set leaf_pins [list [gate_clock_pin [format $gate_path leaf $leaf node u_head_gate]]]
    foreach way [list [expr {2 * $leaf}] [expr {2 * $leaf + 1}]] {
      set way_pins [list [gate_clock_pin [format $gate_path way $way way u_head_gate]]]
      for {set entry 0} {$entry < 4} {incr entry} {
        lappend way_pins [gate_clock_pin [format $gate_path way $way way "g_entry\\\[$entry\\\].u_gate"]]
      }
      set buffer [insert_buffer -buffer_cell $leaf_branch_cell -load_pins $way_pins \
        -location [pin_centre $way_pins] -buffer_name way_branch_$way -net_name way_branch_$way]
      lappend leaf_branches $buffer
      lappend leaf_pins [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
    }
    set buffer [insert_buffer -buffer_cell $leaf_branch_cell -load_pins $leaf_pins \
      -location [pin_centre $leaf_pins] -buffer_name leaf_branch_$leaf -net_name leaf_branch_$leaf]
    lappend leaf_branches $buffer
    set leaf_input($leaf) [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
  }
  # With INNER_BRANCHES=1 one buffer drives an inner node's gate and its two
  # leaf nodes' buffers.
  if {[setting INNER_BRANCHES 0]} {
    foreach node {4 5} {
      set first [expr {2 * ($node - 4)}]
      set node_pins [list [gate_clock_pin [format $gate_path inner $node node u_head_gate]] \
        $leaf_input($first) $leaf_input([expr {$first + 1}])]
      lappend leaf_branches [insert_buffer -buffer_cell $leaf_branch_cell -load_pins $node_pins \
        -location [pin_centre $node_pins] -buffer_name inner_branch_$node -net_name inner_branch_$node]
    }
  }
  set_dont_touch $leaf_branches
  detailed_placement
}

clock_tree_synthesis -max_skew 30 -latency_as_skew \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
estimate_parasitics -placement

# Timing after the tree
# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again with the tree in place.
read_constraints_with_tree
estimate_parasitics -placement

# Evening out
# The builder balances gated branches against the free ones only coarsely.
# The core registers without a clock gate came about 23 ps before the median
# gated branch, and the worst setup paths ran from a gated register into a
# free one (run route_04). A round that evens the tree toward 20 ps is kept
# only if it loses no setup slack, and on route_05 it was undone (CTS-0905).
repair_clock_tree -max_skew 20
estimate_parasitics -placement

# Setup repair aims 25 ps past zero, as after placement.
set setup_margin 25
set cts_hold_margin 2
set setup_guard 15
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
set hold_buffers [repair_hold $cts_hold_margin $setup_guard]

detailed_placement
check_placement
global_connect

# Results
write_db $layout_dir/6_cts.odb
write_def $layout_dir/6_cts.def

# Reports
estimate_parasitics -placement
foreach corner $corners {
  report_clock_skew -scenes $corner > $report_dir/6_cts_skew_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/6_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/6_cts_hold_$corner.rpt
}
report_cts -out_file $report_dir/6_cts_tree.rpt

set summary [open $report_dir/6_cts_summary.txt w]
clock_summary $summary
corner_summary $summary
foreach tree $tree_report {
  note $summary [format "tree  %-24s loads %6d  levels %d" {*}$tree]
}
macro_clock_leads $summary $macro_master $macro_clock_lead
note $summary "merge tree branch buffers [llength $leaf_branches]"
note $summary "hold buffers $hold_buffers"
note $summary "slew, capacitance and fanout violations [report_design_rules $report_dir/6_cts_electrical.rpt]"
close $summary
