# ----------------------------------------------------------------------------
# check_common.tcl  Inputs, report and verdict of the own checks
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database    [setting ODB build/flow/farnham_dfe/final.odb]
set report_file [setting REPORT ""]
set lines       {}

proc note {text} {
  puts $text
  lappend ::lines $text
}

# The last line is PASS or FAIL with its reason, and so is the exit status.
proc finish {verdict} {
  note $verdict
  if {$::report_file ne ""} {
    set handle [open $::report_file w]
    puts $handle [join $::lines "\n"]
    close $handle
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
