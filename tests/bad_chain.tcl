# ----------------------------------------------------------------------------
# bad_chain.tcl  Damaged scan chain copies for the check self-test
# ----------------------------------------------------------------------------

set case     $::env(CASE)
set database $::env(ODB)
set output   $::env(OUT)

read_db $database
set block [ord::get_db_block]

set cases {
  si_moved si_scan_en clock_cross enable_off unbalanced sync_end buffer_inside
  spare_spliced spare_scan_enable
}
if {$case ni $cases} {
  error "unknown case $case, known: $cases"
}

# Flip-flops of one chain, from scan_in to scan_out
proc chain_flops {index} {
  set net   [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $flops
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "[$inst getName] $pin moved to net [$net getName]"
}

# Chain lengths differ between domains, so a chain of another length lies
# in another domain.
set chain  [chain_flops 3]
set middle [lindex $chain 100]
set length [llength $chain]
foreach index {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15} {
  set flops [chain_flops $index]
  if {[llength $flops] == $length && ![info exists alike]} {
    set alike $flops
  }
  if {abs([llength $flops] - $length) > 1 && ![info exists unlike]} {
    set unlike $flops
  }
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
if {$case eq "si_moved"} {
  move_pin $middle SI [[[lindex $alike 100] findITerm SI] getNet]
}

if {$case eq "si_scan_en"} {
  move_pin $middle SI [[$block findBTerm scan_en] getNet]
}

if {$case eq "clock_cross"} {
  move_pin $middle CLK [[[lindex $unlike 0] findITerm CLK] getNet]
}

if {$case eq "enable_off"} {
  move_pin $middle SE [odb::dbNet_create $block scan_enable_test]
}

# One flip-flop leaves chain 3 and joins a chain of its domain, so that
# the two differ by two while every flip-flop stays on exactly one chain.
if {$case eq "unbalanced"} {
  set after  [lindex $chain 101]
  set joined [lindex $alike 100]
  move_pin $after SI [[$middle findITerm SI] getNet]
  move_pin $middle SI [[$joined findITerm SI] getNet]
  move_pin $joined SI [[$middle findITerm QN] getNet]
}

if {$case eq "buffer_inside"} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    scan_buffer_test]
  $buffer setLocation {*}[$middle getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$middle findITerm SI] getNet]
  [$buffer findITerm Y] connect [odb::dbNet_create $block scan_buffer_test]
  move_pin $middle SI [$block findNet scan_buffer_test]
}

# The reset synchronizer's first stage is rebuilt as a scan flip-flop and
# added after the last flip-flop of chain 3.
if {$case eq "sync_end"} {
  set name  u_clock_root.u_rst_sync.sync_first_reg
  set sync  [$block findInst $name]
  set last  [lindex $chain end]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$sync findITerm $pin] getNet]
  }
  set location [$sync getLocation]
  odb::dbInst_destroy $sync
  set sync [odb::dbInst_create $block [$last getMaster] $name]
  $sync setLocation {*}$location
  $sync setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$sync findITerm $pin] connect $net
  }
  [$sync findITerm SE] connect [[$block findBTerm scan_en] getNet]
  [$sync findITerm SI] connect [[$last findITerm QN] getNet]
  set port_buffer [[[[$block findBTerm "scan_out\[3\]"] getNet] getFirstOutput] getInst]
  move_pin $port_buffer A [dict get $nets QN]
}

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------
# The spare flip-flop nearest the middle of chain 3 is used. Spare cells and
# their tie nets are dont_touch, so the flags are cleared for the change and
# set again after it.
if {$case in {spare_spliced spare_scan_enable}} {
  lassign [$middle getLocation] x y
  set spare ""
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$spare eq "" || $distance < $nearest} {
      set spare   $inst
      set nearest $distance
    }
  }
  if {$spare eq ""} {
    error "no spare flip-flop (spare_*_flop_*) in $database"
  }
  set tie [[$spare findITerm SI] getNet]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
}

# The stitch takes the spare in after the middle flip-flop, as it joins any
# chain member, by SI and QN alone. Its clock and scan enable stay tied low.
if {$case eq "spare_spliced"} {
  set after  [lindex $chain 101]
  set scan_output [odb::dbNet_create $block spare_scan_output_test]
  move_pin $spare SI [[$middle findITerm QN] getNet]
  move_pin $spare QN $scan_output
  move_pin $after SI $scan_output
}

if {$case eq "spare_scan_enable"} {
  move_pin $spare SE [[$middle findITerm SE] getNet]
}

if {$case in {spare_spliced spare_scan_enable}} {
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
}

write_db $output
puts "written $output"
