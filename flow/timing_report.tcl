# ----------------------------------------------------------------------------
# timing_report.tcl  Stage timing at one corner
# ----------------------------------------------------------------------------

source flow/platform.tcl

# One corner is loaded a session. With two, the generated clocks took the
# slow corner's latency at the fast one too, and V06's final database read
# -131.3 ps of hold at FF where sign-off read +2.3 ps.
set stage  $::env(STAGE)
set scene  [string tolower $::env(CORNER)]
set corner [string toupper $scene]
switch $stage {
  route   { set input 6_grt.odb; set report_name 7_route_timing }
  finish  { set input final.odb; set report_name 8_final_timing }
  default { error "STAGE must be route or finish, not '$stage'" }
}
if {$corner ni {SS TT FF}} {
  error "CORNER must be ss, tt or ff, not '$::env(CORNER)'"
}

read_db $build_dir/$input
read_kit_corners [db_flavours] [list $corner]
set_parasitics

set report_file $build_dir/${report_name}_$scene.rpt
set report [open $report_file w]
source flow/routing.tcl

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The constraints are read after the parasitics, since the port budgets
# refer to the register nearest the mean clock arrival, which is chosen
# when the SDC is read. The route stage times the global route on the
# parasitics of the repairs, because the shift-mode hold buffers went in
# without the functional constraints.
if {$stage eq "route"} {
  if {![grt::have_routes]} {
    fail "$input holds no global route"
  }
  estimate_parasitics -global_routing
  set title "functional timing after both repairs at $corner, global-route parasitics"
} else {
  set spef $build_dir/final_$scene.spef
  if {![file exists $spef]} {
    fail "no parasitics for $corner: [file tail $spef] is missing"
  }
  read_spef -corner $scene $spef
  set title "final timing at $corner, extracted parasitics"
}
read_mode_sdc $::env(SDC)
step_done parasitics

# ----------------------------------------------------------------------------
# Slack and limits
# ----------------------------------------------------------------------------
timing_summary $title
electrical_table "limits" $scene

if {$corner eq "SS"} {
  tee -variable paths_output {report_checks -path_delay max -group_path_count 3 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1}
  puts $report $paths_output
}
tee -variable hold_output {report_checks -path_delay min -group_path_count 3 -digits 1}
puts $report $hold_output
tee -variable limit_output {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report $limit_output

close $report
stage_end ${stage}_timing_$scene
