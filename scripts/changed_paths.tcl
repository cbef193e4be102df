# ----------------------------------------------------------------------------
# changed_paths.tcl  Slack at the endpoints of the metal-only change
# ----------------------------------------------------------------------------

source scripts/check_common.tcl

set corner [string tolower [setting CORNER ss]]
set spef   [setting SPEF ""]
if {$corner ni {ss tt ff}} {
  finish "FAIL: CORNER must be ss, tt or ff, not '$corner'"
}
foreach {name default} {BUILD_DIR build/flow/farnham_dfe THREADS 2 FLOW_HOME /opt/orfs/flow} {
  set ::env($name) [setting $name $default]
}
source flow/platform.tcl

set block [open_database]
if {![file exists $spef]} {
  finish "FAIL: parasitics $spef not found"
}
read_kit_corners [db_flavours] [list [string toupper $corner]]
set_parasitics
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The symbol bit 0 register of every collector, the increment registers of
# levels 2 and 3, and bits 1 and 0 of the reply register
set groups [list \
  "symbol bit 0 (clk_h)" {\.word_symbols\[120\]_reg$} 54 \
  "levels 2, 3 (clk_f)"  {^u_link_statistics\.increment\[1[0-9]\]_reg$} 10 \
  "ID bits 1, 0 (clk_q)" {^u_packet_decoder\.cfg_out_data\[[01]\]_reg$} 2]

# Database names escape the brackets, and the timer finds a pin by its
# exact name only, so the registers are found in the database.
proc group_pins {pattern} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend pins {*}[get_pins -quiet "[$inst getName]/D"]
    }
  }
  return $pins
}

note "corner [string toupper $corner], mode func, parasitics $spef"
note [format "%-22s %6s %12s %12s  %s" endpoints count "setup (ps)" "hold (ps)" "worst setup endpoint"]
set faults 0
foreach {title pattern expected} $groups {
  set pins [group_pins $pattern]
  if {[llength $pins] != $expected} {
    note "FAIL: $title: [llength $pins] pins match, $expected expected"
    incr faults
    continue
  }
  set setup ""
  set hold  ""
  set where ""
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      note "FAIL: [get_full_name $pin] is not timed"
      incr faults
      continue
    }
    if {$setup eq "" || $max < $setup} {
      set setup $max
      set where [get_full_name $pin]
    }
    if {$hold eq "" || $min < $hold} {
      set hold $min
    }
  }
  note [format "%-22s %6d %12.1f %12.1f  %s" $title [llength $pins] $setup $hold $where]
}
if {$faults > 0} {
  finish "FAIL: $faults endpoints or groups not timed"
}
finish PASS
