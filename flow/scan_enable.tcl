# Settling of scan_en at every scan flop and clock gate of the routed block
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set shift_sdc [file normalize [setting SHIFT_SDC $root/constraints/shift.sdc]]
file mkdir $report_dir
set summary [open $report_dir/scan_enable.txt w]
set failures 0

proc note {text} {
  puts $::summary $text
  flush $::summary
  puts "scan_enable: $text"
}

proc fail {text} {
  note "FAIL $text"
  incr ::failures
}

# Corners
# The slow cells are read first, since the first library sets the units. The
# macro has a typical view only and serves every corner.
set corners {slow typical fast}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libraries($corner) {}
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set file [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*] 0]
      read_liberty $file
      lappend libraries($corner) $file
    }
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

read_db $layout_dir/9_final.odb
foreach corner $corners {
  define_scene $corner -liberty [concat $libraries($corner) $platform_dir/lib/NLDM/$macro_master.lib]
}
foreach corner $corners {
  read_spef -corner $corner $layout_dir/9_final.spef
}

# Constraints
# These are the shift constraints with the case on scan_en lifted, so that
# its own edges reach the SE pins. The budget counts from the mean clock
# arrival at the registers, like every port budget of the block.
set ::clock_tree_built 1
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]

# Half the shift period to each side of the budget, like the register ports
# in their own cycle. The tester or top level must meet it.
set budget_max 5000
set budget_min 0
set add {}
foreach clock {core_clk fabric_clk} {
  set edge [at_mean_arrival $clock]
  set_input_delay {*}$edge -max $budget_max {*}$add [get_ports scan_en]
  set_input_delay {*}$edge -min $budget_min -add_delay [get_ports scan_en]
  set add -add_delay
}

# Each register takes scan_en against the budget of its own clock. The
# crossing bounds of the shared constraints would otherwise hold the other
# clock's launch to one core cycle.
set enable_net [get_nets -of_objects [get_ports scan_en]]
set_false_path -from [get_clocks core_clk] -through $enable_net -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through $enable_net -to [get_clocks core_clk]
note [format "budget on scan_en %.0f ps max, %.0f ps min, shift period %.0f ps" $budget_max $budget_min \
  [get_property [get_clocks core_clk] period]]

# Enable pins
# The report gives names without the escapes of get_full_name, so both are
# compared without them.
proc pin_key {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set enable_pins {}
set expected [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|ICG)} $master -> kind]} {
    continue
  }
  # Spare flops hold SE on the tie-low of their group.
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    fail "$master [$inst getName] has no SE pin"
    continue
  }
  set pin [sta::db_to_sta_pin $iterm]
  lappend enable_pins $pin
  dict set expected [pin_key [get_full_name $pin]] $kind
}
set gates [llength [lsearch -all [dict values $expected] ICG]]
note [format "SE pins %d, of them %d scan flops and %d clock gates, %d spare flops left out" \
  [dict size $expected] [expr {[dict size $expected] - $gates}] $gates $spare_flops]
if {[dict size $expected] == 0} {
  fail "no SE pins in the netlist"
}

# Slack at every SE pin
# Every pin must be an endpoint of a path from scan_en in both checks and at
# every corner. A line of the report that is not read stops the run.
proc end_slacks {corner side file} {
  report_checks -from [get_ports scan_en] -to $::enable_pins -path_delay $side -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ends [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^-+$|^(max|min)_delay/(setup|hold) group |^\s+Required\s+Actual$|^Endpoint\s|^No paths found\.$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      error "unread line of $file: $line"
    }
    set pin [pin_key $pin]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set ends [end_slacks $corner $side $report_dir/scan_enable_${check}_$corner.rpt]
    set timed 0
    set timed_gates 0
    set worst ""
    set worst_pin ""
    dict for {pin slack} $ends {
      if {![dict exists $expected $pin]} {
        fail "$check $corner endpoint $pin is no SE pin"
        continue
      }
      incr timed
      if {[dict get $expected $pin] eq "ICG"} {
        incr timed_gates
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    set line [format "%-7s %-5s endpoints %5d of %5d, clock gates %3d of %3d" \
      $corner $check $timed [dict size $expected] $timed_gates $gates]
    if {$worst ne ""} {
      append line [format ", worst slack %.1f ps at %s" $worst $worst_pin]
    }
    note $line
    if {$timed != [dict size $expected]} {
      set missing {}
      foreach pin [dict keys $expected] {
        if {![dict exists $ends $pin] && [llength $missing] < 3} {
          lappend missing $pin
        }
      }
      fail "$check $corner [expr {[dict size $expected] - $timed}] SE pins not timed, such as $missing"
    }
    if {$worst ne "" && $worst < 0} {
      fail "$check $corner negative slack $worst ps"
    }
  }
}

# Tree at the slow corner
# Depth counts the buffers and inverters from the port to each SE pin.
# Insertion is the arrival at the pin less that at the port, late for the
# latest pin and early for the earliest.
set depth_of [dict create]
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
while {[llength $nets] > 0 && $level < 32} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
        dict set depth_of [pin_key [get_full_name [sta::db_to_sta_pin $iterm]]] $level
        continue
      }
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
  incr level
}
set depths [dict values $depth_of]
if {[llength $depths] == 0} {
  fail "no SE pin found below scan_en"
} else {
  note [format "tree %d cells, depth %d to %d cells, %d SE pins reached" $tree_cells \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [llength $depths]]
}
if {[llength $depths] != [dict size $expected]} {
  fail "[llength $depths] of [dict size $expected] SE pins reached through buffers and inverters"
}

proc arrival_range {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no core_clk arrival at [get_full_name $pin]: $text"
  }
  return [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
}

lassign [arrival_range [get_ports scan_en] slow] port_early port_late
set earliest ""
set latest ""
foreach pin $enable_pins {
  lassign [arrival_range $pin slow] early late
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
  if {$latest eq "" || $late > $latest} {
    set latest $late
  }
}
note [format "insertion at the slow corner %.1f to %.1f ps" [expr {$earliest - $port_early}] [expr {$latest - $port_late}]]

close $summary
if {$failures > 0} {
  puts "scan_enable: FAIL ($failures)"
  exit 1
}
puts "scan_enable: PASS"
