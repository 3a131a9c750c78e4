# Run hold_02, session B: the place-and-route tool with the same inputs as
# session A (sign-off's libraries, the layout as DEF, its SPEF, the mode's
# SDC), and with TIMER_SDC set, then the constraints as the timer wrote them
# (session B3). Environment: SIGNOFF_OUT, CONSTRAINTS_DIR, PLATFORM_DIR, MODE,
# TAG, optional TIMER_SDC.
source [file join [file dirname [info script]] probe.tcl]
foreach lib [signoff_libraries] { read_liberty $lib }
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} { read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_def $env(SIGNOFF_OUT)/layout/final.def
read_spef $env(SIGNOFF_OUT)/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc $env(CONSTRAINTS_DIR)/$env(MODE).sdc
probe_report $env(TAG)
if {[info exists env(TIMER_SDC)]} {
  read_sdc $env(TIMER_SDC)
  probe_report $env(TAG)_timer
}
