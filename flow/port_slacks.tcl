# Worst slack at every port, either of the routed netlist or of a hand-off timing model
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
set handoff_dir [file normalize [setting HANDOFF_DIR $root/build/cavern_mts/handoff]]

# Design
# The routed side is the hand-off netlist with its parasitics and the corner's
# cells. The model side is the corner's Liberty view alone, as one instance in
# a wrapper with the same ports.
if {$side eq "routed"} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*
      read_liberty [lindex [glob $platform_dir/lib/NLDM/$pattern] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
} else {
  read_liberty $handoff_dir/${design}_$corner.lib
  read_verilog $check_dir/wrapper.v
  link_design ${design}_wrapper
}

# Port constraints
# A warning while reading means that a constraint did not apply, which
# would leave its ports untimed on one side only.
with_output_to_variable text {read_sdc $check_dir/${side}_$corner.sdc}
if {[string trim $text] ne ""} {
  error "${side}_$corner.sdc does not read cleanly: $text"
}

# Slacks
# Each check and edge at the port is reported on its own, and the worst slack
# of its path groups is kept. A line that is neither a heading nor an
# endpoint stops the run.
proc worst_slack {args} {
  with_output_to_variable text {report_checks {*}$args -format end -digits 3}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^-+$|^(max|min)_delay/(setup|hold) group |^\s+Required\s+Actual$|^Endpoint\s|^No paths found\.$} $line]} {
      continue
    }
    if {![regexp {^\S.*\s-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      error "unread line of report_checks $args: $line"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set channel [open $check_dir/${side}_$corner.tsv w]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      puts $channel "$name\tsetup_$edge\t[worst_slack -${edge}_from $port -path_delay max]"
      puts $channel "$name\thold_$edge\t[worst_slack -${edge}_from $port -path_delay min]"
    } else {
      puts $channel "$name\tlate_$edge\t[worst_slack -${edge}_to $port -path_delay max]"
      puts $channel "$name\tearly_$edge\t[worst_slack -${edge}_to $port -path_delay min]"
    }
  }
}
close $channel

# Hand-off constraints
# Each mode's SDC must read at every corner with nothing but the hand-off
# netlist and the kit's cells. A warning while reading stops the run.
if {$side eq "routed"} {
  foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text {read_sdc $handoff_dir/${design}_$mode.sdc}
    if {[string trim $text] ne ""} {
      error "${design}_$mode.sdc does not read cleanly at the $corner corner: $text"
    }
    puts "${design}_$mode.sdc reads cleanly at the $corner corner"
  }
}
