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

# ----------------------------------------------------------------------------
# Database alone
# ----------------------------------------------------------------------------
proc open_database {} {
  note "database: $::database"
  if {![file exists $::database]} {
    finish "FAIL: $::database not found"
  }
  if {[catch {read_db $::database} message]} {
    finish "FAIL: cannot read $::database: $message"
  }
  return [ord::get_db_block]
}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
# With several corners loaded, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, so each corner is timed
# in an OpenROAD session of its own. The session runs the same script with
# CHECK_CORNER set and leaves its report in CHECK_PART.
proc in_corner_session {} {
  return [info exists ::env(CHECK_CORNER)]
}

# Returns a dict of corner to {status text}. A session that leaves no report
# gives the last lines of its output instead, with status "no report".
proc corner_sessions {script corners} {
  set threads [setting THREADS 2]
  set results [dict create]
  foreach corner $corners {
    set part [file tempfile part_path [file rootname [file tail $script]]_$corner.txt]
    close $part
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_PART)   $part_path
    set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit \
      $script 2>@1} output]
    unset ::env(CHECK_CORNER) ::env(CHECK_PART)

    set handle [open $part_path]
    set text [string trimright [read $handle]]
    close $handle
    file delete $part_path
    if {$text eq ""} {
      set tail [lrange [split [string trimright $output] "\n"] end-9 end]
      dict set results $corner [list "no report" [join $tail "\n"]]
    } elseif {$failed} {
      dict set results $corner [list failed $text]
    } else {
      dict set results $corner [list ok $text]
    }
  }
  return $results
}

# Echoes each corner's report and returns the verdicts against it, those of
# the script's own check first. The check is called with the corner and the
# report text and returns a list of misses.
proc corner_verdicts {script corners check} {
  set given {}
  foreach corner $corners {
    if {[corner_spef $corner] ne ""} {
      lappend given $corner
    }
  }
  if {[llength $given] > 0 && [llength $given] < [llength $corners]} {
    finish "FAIL: SPEF given for some corners only ([join $given {, }])"
  }

  set verdicts {}
  dict for {corner result} [corner_sessions $script $corners] {
    lassign $result status text
    foreach line [split $text "\n"] {
      note $line
    }
    note ""
    if {$status eq "no report"} {
      lappend verdicts "$corner: session stopped before its report"
      continue
    }

    lappend verdicts {*}[$check $corner $text]
    set last [lindex [split $text "\n"] end]
    if {$status ne "ok" || $last ne "PASS"} {
      lappend verdicts "$corner: [regsub {^FAIL: } $last {}]"
    }
  }
  return $verdicts
}

# The session's report goes to its part file, not to REPORT.
proc corner_session_start {} {
  set ::report_file $::env(CHECK_PART)
  return [string toupper $::env(CHECK_CORNER)]
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# SPEF_<CORNER> names the corner's parasitics, SPEF those of every corner.
# Without either, parasitics are estimated from placement, as at the tree
# stage.
proc corner_spef {corner} {
  return [setting SPEF_$corner [setting SPEF ""]]
}

# Returns the SPEF read, or an empty string. The constraints are only
# looked for, since each report reads them in its own way.
proc read_corner_design {corner sdc_file} {
  foreach {name default} {BUILD_DIR build/flow/farnham_dfe THREADS 2
      FLOW_HOME /opt/orfs/flow} {
    set ::env($name) [setting $name $default]
  }
  set spef [corner_spef $corner]
  note "corner $corner, database $::database"
  if {![file exists $::database]} {
    finish "FAIL: $::database not found"
  }
  if {$spef ne "" && ![file exists $spef]} {
    finish "FAIL: $spef not found"
  }

  uplevel #0 source flow/platform.tcl
  read_db $::database
  read_kit_liberty [db_flavours] $corner

  if {$spef ne ""} {
    read_spef $spef
    note "parasitics: $spef"
  } else {
    set_parasitics
    set clock_layer [setting CLOCK_LAYER ""]
    if {$clock_layer ne ""} {
      set_wire_rc -clock -layer $clock_layer
      note "parasitics: ESTIMATED from placement, clock wires as $clock_layer, no SPEF given"
    } else {
      note "parasitics: ESTIMATED from placement, kit clock wire RC, no SPEF given"
    }
    estimate_parasitics -placement
  }

  if {![file exists $sdc_file]} {
    finish "FAIL: $sdc_file not found"
  }
  return $spef
}

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------
# True for the clock pin of a spare flip-flop that a tie-low cell of its own
# island drives (tied_in_island of flow/platform.tcl, which
# read_corner_design sources). Such a register has no clock until a metal
# change uses it.
proc tied_spare_clock {pin} {
  if {![regexp {^(spare_[^/]*_flop_[0-9]+)/CLK$} [get_full_name $pin] -> name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [tied_in_island $inst CLK]}]
}
