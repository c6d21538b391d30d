# Scan chains: 16 in the core domain and 1 in the APB domain, stitched by location
source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16
set apb_chain 16

# The port at the root of a register's clock, through clock gates and buffers
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} { return $clock_roots($name) }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set upstream [[$driver findITerm $input] getNet]
      if {$upstream ne "NULL"} { set root [clock_root $upstream] }
    }
  }
  set clock_roots($name) $root
  return $root
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk { dict lappend flops core $inst }
    pclk { dict lappend flops apb $inst }
    default { utl::error FLW 50 "Scan flop [$inst getName] is clocked from '$root', not from clk or pclk." }
  }
}

# A synchroniser's first stage is followed on its chain by its second stage, so that
# the first stage never drives a chain's end or a register other than its own second stage.
proc second_stage {first} {
  set block [ord::get_db_block]
  foreach name [list [string map {stage1_q stage2_q} [$first getName]] [string map {stage1_q q} [$first getName]]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $name ne [$first getName]} { return $inst }
  }
  utl::error FLW 51 "No second stage found for synchroniser stage [$first getName]."
}

# Units in serpentine order over bands of the core, one or two flops each
proc serpentine {insts bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set partners {}
  foreach inst $insts {
    if {[string match *stage1_q* [$inst getName]]} {
      dict set partners [[second_stage $inst] getName] $inst
    }
  }
  set keyed {}
  foreach inst $insts {
    if {[dict exists $partners [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[string match *stage1_q* [$inst getName]]} { lappend unit [second_stage $inst] }
    lappend keyed [list $band $key $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Chains of near-equal length, cut from the ordered units
proc cut_chains {units count} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= ([llength $chains] + 1) * $total / double($count) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

proc flop_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Scan input buffer at the port, chain through QN, output through the port's own buffer
proc stitch {index chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED

  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [flop_output_net $flop]
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    utl::error FLW 52 "scan_out\[$index\] has no output buffer."
  }
  set tied [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous

  # The constant that the RTL drove here loses its last load.
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}

set report [open $flow_build/reports/scan_chains.txt w]
proc write_chains {first chains domain} {
  global report
  set index $first
  foreach chain $chains {
    stitch $index $chain
    puts $report "chain $index $domain [llength $chain] [lmap flop $chain { $flop getName }]"
    utl::info FLW 53 "Chain $index ($domain): [llength $chain] flops."
    incr index
  }
}
write_chains 0 [cut_chains [serpentine [dict get $flops core] [expr {2 * $core_chains}]] $core_chains] core
write_chains $apb_chain [cut_chains [serpentine [dict get $flops apb] 4] 1] apb
close $report

global_connect
pad_wide_cells
detailed_placement
check_placement -verbose

write_db $flow_build/scan_stitch.odb
write_verilog $flow_build/scan_stitch.v
