# ----------------------------------------------------------------------------
# rst_table.tcl  Simple reStructuredText table for generated documents
# ----------------------------------------------------------------------------

# Writes one simple reStructuredText table. Rows are lists of cells.
proc rst_table {handle header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line {}
  foreach cell $header width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  puts $handle $rule
  puts $handle [string trimright [join $line "  "]]
  puts $handle $rule
  foreach row $rows {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts $handle [string trimright [join $line "  "]]
  }
  puts $handle $rule
}
