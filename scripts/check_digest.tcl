# ----------------------------------------------------------------------------
# check_digest.tcl  Final database against the committed layout digest
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set reference [setting REFERENCE runs/layout_digest.txt]
set generated [setting OUT ""]
set shown     12

# Returns a dict of record key to value. Comments and blank lines are
# skipped, and any other line that matches no record is an error.
proc read_digest {path} {
  set formats {
    {^(design) +(\S+)$}
    {^(dbu|rows) +(\d+)$}
    {^(die|core) +(-?\d+ +-?\d+ +-?\d+ +-?\d+)$}
    {^(grid) +(\d+ +\d+)$}
    {^(instances) +(\d+ +[0-9a-f]{64})$}
    {^(tile +\d+ +\d+) +(-?\d+ +-?\d+ +-?\d+ +-?\d+ +\d+ +[0-9a-f]{64})$}
    {^(status +\S+) +(\d+)$}
    {^(master +\S+) +(\d+)$}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle

  set records [dict create]
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set matched 0
    foreach format $formats {
      if {[regexp $format $line -> key value]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      error "$path line $number unparsed: $line"
    }
    regsub -all { +} $key { } key
    regsub -all { +} $value { } value
    if {[dict exists $records $key]} {
      error "$path line $number repeats $key"
    }
    dict set records $key $value
  }

  foreach key {design dbu die core rows instances grid} {
    if {![dict exists $records $key]} {
      error "$path has no $key line"
    }
  }
  lassign [dict get $records grid] columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $records "tile $column $row"]} {
        error "$path has no line for tile $column $row"
      }
    }
  }
  if {[llength [dict keys $records "tile *"]] != $columns * $rows} {
    error "$path has tiles outside its $columns x $rows grid"
  }
  if {[llength [dict keys $records "master *"]] == 0} {
    error "$path has no master lines"
  }
  return $records
}

proc header_field {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp -line "^# +$name +(.*)\$" $text -> value]} {
    return [string trim $value]
  }
  return "not given"
}

proc short {value} {
  return [regsub -all {([0-9a-f]{12})[0-9a-f]{52}} $value {\1..}]
}

proc record_value {records key} {
  if {[dict exists $records $key]} {
    return [dict get $records $key]
  }
  return absent
}

# Differences of one kind, the first few of them as table lines
proc compare {kind keys} {
  set differ 0
  foreach key $keys {
    set expected [record_value $::expected $key]
    set found    [record_value $::found $key]
    if {$expected eq $found} {
      continue
    }
    incr differ
    if {!$::table_started} {
      note [format "  %-28s %-40s %s" record reference database]
      set ::table_started 1
    }
    if {$differ <= $::shown} {
      note [format "  %-28s %-40s %s" $key [short $expected] [short $found]]
    }
  }
  if {$differ > $::shown} {
    note "  and [expr {$differ - $::shown}] more ${kind}s"
  }
  return $differ
}

# A check that stops on an error fails.
if {[catch {

  # ----------------------------------------------------------------------------
  # Inputs
  # ----------------------------------------------------------------------------
  note "database: $database"
  note "reference: $reference"
  if {![file exists $database]} {
    finish "FAIL: $database not found"
  }
  if {![file exists $reference]} {
    finish "FAIL: no committed digest, $reference not found;\
      it is written by make digest from the release run and committed with it"
  }
  if {[catch {read_digest $reference} expected]} {
    finish "FAIL: committed digest unreadable: $expected"
  }
  note "reference commit [header_field $reference commit], run [header_field $reference run]"

  # ----------------------------------------------------------------------------
  # Digest of the database
  # ----------------------------------------------------------------------------
  # The generator runs in a session of its own, exactly as make digest runs it.
  set temporary [expr {$generated eq ""}]
  if {$temporary} {
    close [file tempfile generated layout_digest.txt]
  }
  set ::env(ODB) $database
  set ::env(OUT) $generated
  set start [clock milliseconds]
  set failed [catch {exec openroad -no_init -no_splash -threads [setting THREADS 2] \
    -exit scripts/layout_digest.tcl 2>@1} output]
  if {$failed} {
    if {$temporary} {
      file delete $generated
    }
    foreach line [lrange [split [string trimright $output] "\n"] end-9 end] {
      note $line
    }
    finish "FAIL: the digest generator stopped on $database"
  }
  set found [read_digest $generated]
  if {$temporary} {
    file delete $generated
  } else {
    note "generated: $generated"
  }
  note [format "digest of %d instances taken in %.1f s" \
    [lindex [dict get $found instances] 0] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

  # ----------------------------------------------------------------------------
  # Comparison
  # ----------------------------------------------------------------------------
  set table_started 0
  set boxes   [compare record {design dbu die core rows grid}]
  set whole   [compare record instances]
  set tiles   [compare tile [lsort -dictionary [dict keys $expected "tile *"]]]
  set keys    [lsort -unique [concat [dict keys $expected "status *"] [dict keys $found "status *"]]]
  set status  [compare status $keys]
  set keys    [lsort -unique [concat [dict keys $expected "master *"] [dict keys $found "master *"]]]
  set masters [compare master $keys]

  set tile_count [llength [dict keys $expected "tile *"]]
  set master_count [llength $keys]
  note "differ: $boxes outline records, $tiles of $tile_count tiles,\
    $status placement status counts, $masters of $master_count master counts"

  # ----------------------------------------------------------------------------
  # Verdict
  # ----------------------------------------------------------------------------
  if {$boxes + $whole + $tiles + $status + $masters == 0} {
    finish PASS
  }
  set misses {}
  if {$boxes > 0} {
    lappend misses "$boxes outline records"
  }
  if {$tiles > 0} {
    lappend misses "$tiles of $tile_count tiles"
  }
  if {$status > 0} {
    lappend misses "$status placement status counts"
  }
  if {$masters > 0} {
    lappend misses "$masters master counts"
  }
  if {$whole > 0} {
    lappend misses "the whole-die hash"
  }
  finish "FAIL: placement differs from $reference in [join $misses {, }]"

} message]} {
  finish "FAIL: $message"
}
