# ----------------------------------------------------------------------------
# eco_edit.tcl  Netlist edit of the metal-only change on spares
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/routing.tcl

set base_dir $::env(BASE_DIR)
read_db $base_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

open_report $build_dir/1_edit.rpt

# Database names escape the brackets of bus bits.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_register {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "register $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[plain_name [$inst getName]]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on its island's tie net. Its output
# was never routed, so the base's wires may cover the access point that the
# router prefers for it, and the scratch route holds those wires fixed. A
# spare whose output access point is covered (flow/eco_access.py) is not
# used. Its inputs need no such test, because the tie net reached each of
# them through the same wiring, and that access is freed with the tie net.
set covered [dict create]
set handle [open $build_dir/eco_access.tsv]
gets $handle header
if {$header ne "cell\tpin\taccess points\tfree\tcovered by"} {
  fail "eco_access.tsv has no cell, pin, access points, free, covered by header"
}
set access_rows 0
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] cell pin points open
  if {![string is integer -strict $points] || ![string is integer -strict $open]} {
    fail "eco_access.tsv: unparsed line '$line'"
  }
  if {$points == 0 || $open == 0} {
    dict set covered $cell,$pin 1
  }
  incr access_rows
}
close $handle

set free [dict create]
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_.+)_([a-z0-9]+)_[0-9]+$} $name -> island role] || $role in {tie flop}} {
    continue
  }
  set reachable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $covered $name,[[$iterm getMTerm] getName]]} {
      set reachable 0
    }
  }
  if {!$reachable} {
    incr skipped
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {![tied_in_island $inst $inputs]} {
    fail "spare $name is not free in the base"
  }
  dict lappend free $role [list $name $island {*}[centre $inst]]
}
note [format "spare outputs whose access point the base covers: %d cells left out (%d pins read)" \
  $skipped $access_rows]

set changed_nets [dict create]
set used {}

proc mark_changed {net} {
  dict set ::changed_nets [$net getName] $net
}

# Takes a free spare off its tie net. Returns the instance.
proc take_spare {name unit} {
  set inst [$::block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      mark_changed $tie
      $iterm disconnect
    }
  }
  regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} $name -> island
  lappend ::used [list $unit $island $name]
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    mark_changed [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  if {[$::block findNet [db_name $name]] ne "NULL"} {
    fail "net $name exists in the base"
  }
  set net [odb::dbNet_create $::block [db_name $name]]
  $net setSigType SIGNAL
  return $net
}

# Distance from a place to the nearest of a list of places
proc reach {place places} {
  set best ""
  foreach other $places {
    set length [distance $place $other]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# A target is a key and the place groups that a cell joins. A cell's cost
# is the sum of its distances to the nearest place of each group, about the
# wire that it adds. Cheapest pairs first, a cell serving one target only.
proc assign_nearest {role targets} {
  set pairs {}
  foreach target $targets {
    lassign $target key groups
    foreach cell [dict get $::free $role] {
      lassign $cell name island x y
      set cost 0.0
      foreach places $groups {
        set cost [expr {$cost + [reach [list $x $y] $places]}]
      }
      lappend pairs [list $cost $key $name]
    }
  }
  set taken [dict create]
  set choice [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair length key name
    if {[dict exists $choice $key] || [dict exists $taken $name]} {
      continue
    }
    dict set choice $key [list $name $length]
    dict set taken $name 1
  }
  dict set ::free $role [lmap cell [dict get $::free $role] {
    if {[dict exists $taken [lindex $cell 0]]} continue
    set cell
  }]
  return $choice
}

# ----------------------------------------------------------------------------
# Identification
# ----------------------------------------------------------------------------
# The reply register loads the ID in state READ_REPLY (3'b010) at address 9
# (4'b1001). There the old ID's bits 1 and 0 are 0 and 1, so bit 1 is ORed
# with that decode and bit 0 inverted by an XOR with it. The decode takes
# the registers' QN. The OR is a NOR2 and an INV, because the decoder's
# islands hold only one XOR2 whose output the base leaves reachable.
set state   {}
set address {}
for {set i 0} {$i < 3} {incr i} {
  lappend state [pin_net [find_register u_packet_decoder.state\[$i\]_reg] QN]
}
for {set i 0} {$i < 4} {incr i} {
  lappend address [pin_net [find_register u_packet_decoder.command_address\[$i\]_reg] QN]
}
lassign $state   state0_n state1_n state2_n
lassign $address address0_n address1_n address2_n address3_n
set reply0 [find_register u_packet_decoder.cfg_out_data\[0\]_reg]
set reply1 [find_register u_packet_decoder.cfg_out_data\[1\]_reg]
set reply_place [list \
  [expr {([lindex [centre $reply0] 0] + [lindex [centre $reply1] 0]) / 2.0}] \
  [expr {([lindex [centre $reply0] 1] + [lindex [centre $reply1] 1]) / 2.0}]]

# One island of the decoder's gives every gate.
set needed {nand2 3 nor2 4 xor2 1 inv 1}
set island ""
set best -1
foreach cell [dict get $free xor2] {
  lassign $cell name candidate x y
  if {![string match spare_config_* $candidate]} {
    continue
  }
  set enough 1
  foreach {role count} $needed {
    set have [llength [lsearch -all -index 1 [dict get $free $role] $candidate]]
    if {$have < $count} {
      set enough 0
    }
  }
  set length [distance $reply_place [list $x $y]]
  if {$enough && ($best < 0 || $length < $best)} {
    set island $candidate
    set best $length
  }
}
if {$island eq ""} {
  fail "no decoder island holds [dict values $needed]"
}

proc island_cells {island role count} {
  set cells [lsort [lmap cell [dict get $::free $role] {
    if {[lindex $cell 1] ne $island} continue
    lindex $cell 0
  }]]
  set cells [lrange $cells 0 [expr {$count - 1}]]
  dict set ::free $role [lmap cell [dict get $::free $role] {
    if {[lindex $cell 0] in $cells} continue
    set cell
  }]
  return $cells
}

lassign [island_cells $island nand2 3] nand_state nand_decode nand_address
lassign [island_cells $island nor2 4]  nor_state nor_address nor_select nor_bit1
lassign [island_cells $island xor2 1]  xor_bit0
lassign [island_cells $island inv 1]   inv_bit1

set unit u_packet_decoder
# id_decode[0] = !(!state2 & !state0)
# id_decode[1] = state1 & address3
# id_decode[2] = address0 & !state2 & !state0
# id_decode[3] = !(state1 & address3 & address0 & !state2 & !state0)
# id_decode[4] = !(!address2 & !address1)
# id_select    = READ_REPLY at address 9
set idle_low      [new_net $unit.id_decode\[0\]]
set high_pair     [new_net $unit.id_decode\[1\]]
set low_trio      [new_net $unit.id_decode\[2\]]
set match_low     [new_net $unit.id_decode\[3\]]
set address_low   [new_net $unit.id_decode\[4\]]
set select        [new_net $unit.id_select]
set reply_next0   [new_net $unit.reply_next\[0\]]
set reply_next1   [new_net $unit.reply_next\[1\]]
set reply_low1    [new_net $unit.reply_next_n\[1\]]
set reply_old0    [pin_net $reply0 D]
set reply_old1    [pin_net $reply1 D]

# Each gate as cell, A, B and Y
set decode_gates [list \
  $nand_state   $state2_n   $state0_n    $idle_low \
  $nor_state    $state1_n   $address3_n  $high_pair \
  $nor_address  $address0_n $idle_low    $low_trio \
  $nand_decode  $high_pair  $low_trio    $match_low \
  $nand_address $address2_n $address1_n  $address_low \
  $nor_select   $match_low  $address_low $select]
foreach {cell input_a input_b output} $decode_gates {
  set gate [take_spare $cell $unit]
  connect $gate A $input_a
  connect $gate B $input_b
  connect $gate Y $output
}

set gate [take_spare $xor_bit0 $unit]
connect $gate A $reply_old0
connect $gate B $select
connect $gate Y $reply_next0
connect $reply0 D $reply_next0

set gate [take_spare $nor_bit1 $unit]
connect $gate A $reply_old1
connect $gate B $select
connect $gate Y $reply_low1

set gate [take_spare $inv_bit1 $unit]
connect $gate A $reply_low1
connect $gate Y $reply_next1
connect $reply1 D $reply_next1

note [format "ID decode: island %s, %.1f um from the reply register bits 1 and 0" $island $best]
step_done identification

# ----------------------------------------------------------------------------
# Symbol bits
# ----------------------------------------------------------------------------
# Bit 0 of the symbol field becomes level bit 1 XOR level bit 0 at the
# collector input of every engine. The level nets are taken at the
# collector's D pins, since a repair buffer stands on some of them. Each
# engine takes the free XOR2 that adds the least wire: the sum of its
# distances to the bit 0 register and to the nearest pin of each level net.
proc pin_places {net skip} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      lappend places [centre [$iterm getInst]]
    }
  }
  return $places
}

# A level net that runs far from its driver to the collector is buffered
# first by a spare BUFx4 near the driver, which then drives the collector
# register and the XOR2. The scratch route rebuilds a changed net whole
# among held wires, and a long level net left on its small driver broke the
# slew limit at SS (runs M03 and M04).
set buffer_reach 40.0
set buffer_targets {}
foreach inst [$block getInsts] {
  if {[regexp {^(groups\[[0-9]+\]\.u_engine_group\.g_engine\[[0-9]+\]\.u_engine)\.word_symbols\[12([01])\]_reg$} \
      [plain_name [$inst getName]] -> unit bit]} {
    set driver NULL
    foreach iterm [[pin_net $inst D] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      fail "$unit collector bit 12$bit has no driver"
    }
    if {[distance [centre $driver] [centre $inst]] > $buffer_reach} {
      lappend buffer_targets [list $unit,$bit [list [list [centre $driver]]]]
    }
  }
}
set buffer_choice [assign_nearest buf $buffer_targets]
if {[dict size $buffer_choice] != [llength $buffer_targets]} {
  fail "free buffers for [dict size $buffer_choice] of [llength $buffer_targets] long level nets"
}
foreach target [lsort -dictionary -index 0 $buffer_targets] {
  lassign [split [lindex $target 0] ,] unit bit
  lassign [dict get $buffer_choice [lindex $target 0]] spare length
  set register [find_register $unit.word_symbols\[12$bit\]_reg]
  set level    [pin_net $register D]
  set far      [new_net $unit.level_far\[$bit\]]
  set gate     [take_spare $spare $unit]
  connect $gate A $level
  connect $gate Y $far
  connect $register D $far
}
note [format "level nets longer than %.0f um buffered: %d" $buffer_reach [llength $buffer_targets]]

set engines {}
foreach inst [$block getInsts] {
  if {[regexp {^(groups\[[0-9]+\]\.u_engine_group\.g_engine\[[0-9]+\]\.u_engine)\.word_symbols\[120\]_reg$} \
      [plain_name [$inst getName]] -> unit]} {
    set high [find_register $unit.word_symbols\[121\]_reg]
    lappend engines [list $unit [list [list [centre $inst]] \
      [pin_places [pin_net $high D] NULL] [pin_places [pin_net $inst D] $inst]]]
  }
}
set engines [lsort -dictionary -index 0 $engines]
if {[llength $engines] != $::env(ENGINES)} {
  fail "[llength $engines] collectors found, $::env(ENGINES) engines expected"
}

set xor_choice [assign_nearest xor2 $engines]
if {[dict size $xor_choice] != [llength $engines]} {
  fail "free XOR2 spares for [dict size $xor_choice] of [llength $engines] engines"
}

note ""
note [format "%-44s %-22s %8s" engine "XOR2 spare" "cost um"]
foreach engine $engines {
  set unit [lindex $engine 0]
  lassign [dict get $xor_choice $unit] spare length
  set low  [find_register $unit.word_symbols\[120\]_reg]
  set high [find_register $unit.word_symbols\[121\]_reg]
  set level0 [pin_net $low D]
  set level1 [pin_net $high D]

  set gate [take_spare $spare $unit]
  set bit0 [new_net $unit.symbol_bits\[0\]]
  connect $gate A $level1
  connect $gate B $level0
  connect $gate Y $bit0
  connect $low D $bit0
  note [format "%-44s %-22s %8.1f" $unit $spare $length]
}
step_done symbol_bits

# ----------------------------------------------------------------------------
# Level statistics
# ----------------------------------------------------------------------------
# The increment registers of levels 2 and 3 (bits 10 to 14 and 15 to 19)
# exchange their inputs.
note ""
note [format "%-34s %-34s %8s %10s" "level 2 register" "level 3 register" "um" "nets"]
for {set bit 0} {$bit < 5} {incr bit} {
  set two   [find_register u_link_statistics.increment\[[expr {10 + $bit}]\]_reg]
  set three [find_register u_link_statistics.increment\[[expr {15 + $bit}]\]_reg]
  set count_two   [pin_net $two D]
  set count_three [pin_net $three D]
  connect $two D $count_three
  connect $three D $count_two
  note [format "%-34s %-34s %8.1f %10s" [plain_name [$two getName]] [plain_name [$three getName]] \
    [distance [centre $two] [centre $three]] swapped]
}
step_done statistics

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# Every changed net loses its wiring, to be routed again alone. Spares stay
# dont_touch, as in the base.
foreach {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getSWires]] > 0} {
    fail "changed net [plain_name $name] has special wires"
  }
}
foreach entry $used {
  [$block findInst [lindex $entry 2]] setDoNotTouch 1
}
foreach {name net} $changed_nets {
  if {[string match spare_*_low_* $name]} {
    $net setDoNotTouch 1
  }
}

set handle [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle

set handle [open $build_dir/eco_spares.tsv w]
puts $handle "unit\tisland\tcell"
foreach entry $used {
  puts $handle [join $entry "\t"]
}
close $handle

note ""
note [format "spares used     %d" [llength $used]]
note [format "changed nets    %d" [dict size $changed_nets]]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only $master]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_db  $build_dir/1_edit.odb
write_def $build_dir/1_edit.def
write_verilog -remove_cells $physical_masters $build_dir/1_edit.v
close $report
stage_end eco_edit
