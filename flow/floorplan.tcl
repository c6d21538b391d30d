# Floorplan: outline, keep-out, macros, rows and taps, pins and the coalescer region
source [file join [file dirname [info script]] setup.tcl]
load_stage synth
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline was fixed at the RTL freeze, where the frozen RTL's cells and macros filled
# 46% of this core. Later RTL changes keep it, so the utilization moves a little instead.
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_width 257.904
set core_height 160.380
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
utl::info FLW 10 [format "Cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core utilization %.2f%%." \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Kit rules that live in the database
reserve_m7_tracks

# Keep-out for the SM's process and thermal monitor
# A square in the north-east corner, one fifth of the die height on a side, with no
# cells and no routing on M1 to M7.
set keepout [expr {$die_height / 5.0}]
set keepout_box [lmap value [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height] {
  expr {round($value * $dbu)}
}]
set keepout_x0 [expr {[lindex $keepout_box 0] / double($dbu)}]
set keepout_y0 [expr {[lindex $keepout_box 1] / double($dbu)}]
odb::dbBlockage_create $block {*}$keepout_box
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout_box
}

# Macros by function
set staging {}
set lane_map {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {[regexp {u_staging\.g_bank\\?\[(\d+)\\?\]\.g_word\\?\[(\d+)\\?\]\.u_ram\.u_macro$} $name -> bank word]} {
    dict set staging $bank $word $inst
  } elseif {[regexp {u_lane_map\.g_half\\?\[(\d+)\\?\]\.u_ram\.u_macro$} $name -> half]} {
    dict set lane_map $half $inst
  } else {
    utl::error FLW 11 "Register file $name belongs to neither the staging buffer nor the lane map."
  }
}
if {[dict size $staging] != 4 || [llength [concat {*}[dict values $staging]]] != 32 || [dict size $lane_map] != 2} {
  utl::error FLW 12 "Expected 16 staging and 2 lane-map register files."
}
set macro_master [[dict get $lane_map 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Rows next to a macro are either absent or at least 14 um long, since shorter ones get
# no tap. Every channel between macros therefore holds 14 um of row between its two end
# caps, both halos and the site that rounding at its ends can cost.
set halo 0.54
set min_row 14.0
set end_cap [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth] / double($dbu)}]
set channel [expr {(ceil(($min_row + 2 * $end_cap + 2 * $halo) / $site_width) + 1) * $site_width}]

proc on_sites {x} {
  global core_x0 site_width
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
}

# Area that the instances under a hierarchical prefix will take once placed: each flop
# as its scan twin, and each cell with the padding that the kit rules give it.
set padded_masters {}
foreach name [wide_cell_masters] { dict set padded_masters $name 1 }
proc placed_area {prefixes} {
  global padded_masters site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] != 0} continue
      set master [$inst getMaster]
      if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      }
      set width [expr {[$master getWidth] / double($dbu)}]
      if {[dict exists $padded_masters [$master getName]]} {
        set width [expr {$width + 2 * $site_width}]
      }
      set area [expr {$area + $width * [$master getHeight] / double($dbu)}]
      break
    }
  }
  return $area
}

# Staging buffer
# Banks 0 and 1 form a row flush with the north edge and banks 2 and 3 a row below.
# Each bank is two mirrored pairs whose pin edges face a channel, which holds the
# macros' read and write registers. The crossbar and the assembly registers take the
# band between the rows, sized for them at the placement density.
set facing [expr {ceil(($macro_width + $channel) / $site_width) * $site_width}]
set pair_width [expr {$facing + ceil($macro_width / $site_width) * $site_width}]
set staging_width [expr {4 * $pair_width}]
set crossbar_area [placed_area {u_back.u_crossbar.}]
set band [expr {max($channel, ceil($crossbar_area / $place_density / $staging_width / $row_height) * $row_height)}]

# Macro pins sit on M4 tracks only when the macro's origin is on the 48 nm grid.
set macro_grid 0.048
set row1_y [expr {floor(($core_y1 - $macro_height) / $macro_grid) * $macro_grid}]
set row2_y [expr {floor(($row1_y - $band - $macro_height) / $macro_grid) * $macro_grid}]

# West column: the lane map, pins facing east to the writeback engine. The staging
# buffer is centred between the column and the keep-out, and leaves the engine a channel.
set staging_x0 [on_sites [expr {max(($core_x0 + $keepout_x0 - $staging_width) / 2.0, $core_x0 + $macro_width + $channel)}]]
set staging_x1 [expr {$staging_x0 + $staging_width}]
if {$staging_x1 > $keepout_x0} {
  utl::error FLW 13 [format "The staging buffer (%.1f um) does not fit west of the keep-out." $staging_width]
}
utl::info FLW 15 [format "Staging buffer %.2f to %.2f um, channels %.2f um, crossbar band %.2f um." \
  $staging_x0 $staging_x1 $channel $band]

foreach bank {0 1 2 3} {
  set y [expr {$bank < 2 ? $row1_y : $row2_y}]
  foreach pair {0 1} {
    set x [expr {$staging_x0 + (2 * ($bank % 2) + $pair) * $pair_width}]
    place_macro -macro_name [[dict get $staging $bank [expr {2 * $pair}]] getName] \
      -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $staging $bank [expr {2 * $pair + 1}]] getName] \
      -location [list [expr {$x + $facing}] $y] -orientation R0
  }
}

set lane_map_y [expr {round(($row2_y + $macro_height + $band / 2.0 - $macro_height) / $macro_grid) * $macro_grid}]
place_macro -macro_name [[dict get $lane_map 0] getName] \
  -location [list $core_x0 $lane_map_y] -orientation MY
place_macro -macro_name [[dict get $lane_map 1] getName] \
  -location [list $core_x0 [expr {$lane_map_y + $macro_height}]] -orientation MY

# Macro legality
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < round($core_x0 * $dbu) || [$box yMin] < round($core_y0 * $dbu) ||
      [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    utl::error FLW 16 "[$inst getName] lies outside the core."
  }
  if {[$box xMax] > [lindex $keepout_box 0] && [$box yMax] > [lindex $keepout_box 1]} {
    utl::error FLW 17 "[$inst getName] overlaps the keep-out."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 18 "[$inst getName] overlaps [$other getName]."
    }
  }
  lappend macros $inst
}

# Rows and taps
# Rows beside the keep-out are cut back to 2.16 um from it first. The power grid's
# straps stop that far short of its obstructions, so closer rows would get no supply.
set keepout_halo [expr {round(2.16 * $dbu)}]
set row_x1 [expr {[lindex $keepout_box 0] - $keepout_halo}]
set row_y1 [expr {[lindex $keepout_box 1] - $keepout_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_y1 || [$box xMax] <= $row_x1} continue
  set site [$row getSite]
  set sites [expr {($row_x1 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

# Pins
# Each interface takes its own stretch of edge, in bit order, spread evenly over tracks.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [string match $pattern $name]} { lappend matched $name }
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

proc place_edge {names edge from to} {
  set count [llength $names]
  if {!$count} return
  if {$edge in {north south}} {
    set layer M5
    set size {0.024 0.2}
  } else {
    set layer M4
    set size {0.2 0.024}
  }
  set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] \
    [expr {$edge in {north south} ? "getGridX" : "getGridY"}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {($to - $from) / double($count)}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  if {$pitch < 2 * $track_pitch} {
    utl::error FLW 20 [format "%d pins need %.1f um of the %s edge and get %.1f um." \
      $count [expr {2 * $track_pitch * $count}] $edge [expr {$to - $from}]]
  }
  set first [lindex $tracks 0]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {($first + round(($along * $dbu - $first) / ($track_pitch * $dbu)) * $track_pitch * $dbu) / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.1}]] }
      south { set location [list $along 0.1] }
      east { set location [list [expr {[$die xMax] / double($dbu) - 0.1}] $along] }
      west { set location [list 0.1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

set corner 2.0

# North: L1 returns over the staging buffer, L1 requests in the last 45 um before the keep-out
set request_x0 [expr {$keepout_x0 - 45.0}]
set l1_return [port_names {l1_rsp_valid* l1_rsp_ready l1_rsp_slot* l1_rsp_data*}]
set l1_request [port_names {l1_req_ready l1_req_valid* l1_req_store* l1_req_last* l1_req_slot* l1_req_addr* l1_req_mask* l1_req_lanes*}]
place_edge $l1_return north $staging_x0 [expr {min($staging_x1, $request_x0)}]
place_edge $l1_request north $request_x0 [expr {$keepout_x0 - $corner}]

# South: writeback at the west end, LSU requests on the rest, each lane's bits together
set writeback [port_names {wb_valid wb_ready wb_tag* wb_group* wb_last wb_store wb_fault* wb_data*}]
set lsu [port_names {lsu_req_valid lsu_req_ready lsu_req_store lsu_req_size* lsu_req_tag*}]
for {set lane 0} {$lane < 32} {incr lane} {
  for {set bit [expr {48 * $lane}]} {$bit < 48 * $lane + 48} {incr bit} {
    lappend lsu "lsu_req_addr\[$bit\]"
  }
  lappend lsu "lsu_req_mask\[$lane\]"
}
set south_length [expr {$die_width - 2 * $corner}]
set writeback_x1 [expr {$corner + $south_length * [llength $writeback] / double([llength $writeback] + [llength $lsu])}]
place_edge $writeback south $corner $writeback_x1
place_edge $lsu south $writeback_x1 [expr {$die_width - $corner}]

# East, below the keep-out: the shared TLB above the APB
set tlb [port_names {tlb_miss_valid tlb_miss_ready tlb_miss_vpn* tlb_fill_valid tlb_fill_fault tlb_fill_writable tlb_fill_vpn* tlb_fill_ppn*}]
set apb [port_names {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*}]
set east_length [expr {$keepout_y0 - 2 * $corner}]
set apb_y1 [expr {$corner + $east_length * [llength $apb] / double([llength $apb] + [llength $tlb])}]
place_edge $apb east $corner $apb_y1
place_edge $tlb east $apb_y1 [expr {$keepout_y0 - $corner}]

# West, below the lane map: scan chains with the clock and reset in their middle
set lane_map_y0 [expr {[[[dict get $lane_map 0] getBBox] yMin] / double($dbu)}]
set west {}
for {set chain 0} {$chain < 17} {incr chain} {
  if {$chain == 8} { lappend west scan_en clk rst_n }
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [port_names $west]
place_edge $west west $corner [expr {$lane_map_y0 - $corner}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 21 "Ports without a pin: [lrange $unplaced 0 9]"
}

# Tie cells
# Synthesis leaves one tie cell for each constant, so each load gets its own. The new
# ties sit on their loads' pins, some of them on macro edges, so they are left to the
# placer.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# LSU band
# The input register, the split unit and the store check work lane by lane, so they share a
# band along the LSU pins and are left free in it. The band is sized for 50% of its area,
# since every lane's address bits cross it from the pins. A region for the store check
# alone, at the bottom of the band, moved the input register away from the pins, and the
# lane bits between them overflowed the vertical layers there (run storecheck-trial).
set lsu_length [expr {$core_x1 - $writeback_x1}]
set band_area [placed_area {u_front.u_input. u_front.u_split. u_front.u_store_check.}]
set band_height [expr {$band_area / 0.5 / $lsu_length}]

# Coalescer loop
# The loop closes in one cycle only if its cells sit together. They are held in a region
# on the band, so that the chunk buses enter it across its south edge. By our count the
# loop fills 30% of the region. The global placer counts about half as much again and
# stalls near 0.5 overflow when a region is filled close to its target density, and the
# buffers that repair adds join no group.
# The region reaches from the west end of the band to the micro-TLB and up to the staging
# buffer, which makes it flat. It starts at the band's west end so that the micro-TLB gets
# the width that it needs.
set loop_area [placed_area {u_front.u_coalescer.}]
set loop_needed [expr {max(900.0, $loop_area / 0.3)}]
set loop_top [expr {$row2_y - $halo}]
set loop_y0 [expr {$core_y0 + $band_height}]
set loop_height [expr {$loop_top - $loop_y0}]
set loop_width [expr {$loop_needed / $loop_height}]
if {$loop_width > 2 * $loop_height} {
  utl::warn FLW 19 [format "The coalescer region is %.1f by %.1f um, no longer a cluster." $loop_width $loop_height]
}
set loop_box [lmap value [list $writeback_x1 $loop_y0 [expr {$writeback_x1 + $loop_width}] $loop_top] { expr {round($value * $dbu)} }]
set region [odb::dbRegion_create $block coalescer_loop]
odb::dbBox_create $region {*}$loop_box
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region coalescer_loop]
set members 0
foreach inst [$block getInsts] {
  if {[string first u_front.u_coalescer. [$inst getName]] == 0} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 22 [format "Coalescer region %.1f by %.1f um at (%.1f, %.1f) holds %d cells of %.1f um2." \
  $loop_width $loop_height [expr {[lindex $loop_box 0] / double($dbu)}] [expr {[lindex $loop_box 1] / double($dbu)}] $members $loop_area]

# Micro-TLB
# The loop's chunk and lane masks go straight into the micro-TLB's stage registers, and the
# stage's lookup decides in the same cycle whether the loop may go on. With the micro-TLB
# in the east column that path missed by 274.6 ps on run region-pass's first global route of
# route repair. A register between the two would cost the address path its last cycle, so
# the micro-TLB is held in a region of its own against the loop region's east edge, from the
# band up. Its port registers come along, and their wires to the east pins take a cycle of
# their own.
# The global placer charges every region with some 1,400 um2 of fixed cells (GPL-0017 in
# the stage log), whatever its size, and stops once that puts a region over 100%. At 40% of
# the area for the micro-TLB's cells it read 114%, so the region takes four times their area.
set tlb_area [placed_area {u_front.u_tlb.}]
set tlb_width [expr {$core_x1 - [lindex $loop_box 2] / double($dbu)}]
set tlb_height [expr {$tlb_area / 0.25 / $tlb_width}]
set tlb_box [list [lindex $loop_box 2] [lindex $loop_box 1] [expr {round($core_x1 * $dbu)}] \
  [expr {[lindex $loop_box 1] + round($tlb_height * $dbu)}]]
set region [odb::dbRegion_create $block micro_tlb]
odb::dbBox_create $region {*}$tlb_box
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region micro_tlb]
set members 0
foreach inst [$block getInsts] {
  if {[string first u_front.u_tlb. [$inst getName]] == 0} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 23 [format "Micro-TLB region %.1f by %.1f um at (%.1f, %.1f) holds %d cells of %.1f um2." \
  $tlb_width $tlb_height [expr {[lindex $tlb_box 0] / double($dbu)}] [expr {[lindex $tlb_box 1] / double($dbu)}] \
  $members $tlb_area]

# Staging buffer
# The staging logic and the L1 return port feed the staging macros' data pins, and the
# placer left them free spread them from the north-west corner to the west middle of the
# core, so that the macros' read data crossed the middle macro pairs on the one horizontal
# layer above them (run band-pass). They are held in a region over the staging buffer,
# from the top of the south macro row to the top of the core. The macros stay out of it.
set staging_box [lmap value [list $staging_x0 [expr {$row2_y + $macro_height}] $staging_x1 $core_y1] { expr {round($value * $dbu)} }]
set region [odb::dbRegion_create $block staging]
odb::dbBox_create $region {*}$staging_box
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region staging]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { continue }
  if {[string first u_back.u_staging. $name] == 0 || [string first u_back.u_l1_return. $name] == 0} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 24 [format "Staging region %.1f by %.1f um at (%.1f, %.1f) holds %d cells." \
  [expr {([lindex $staging_box 2] - [lindex $staging_box 0]) / double($dbu)}] \
  [expr {([lindex $staging_box 3] - [lindex $staging_box 1]) / double($dbu)}] \
  [expr {[lindex $staging_box 0] / double($dbu)}] [expr {[lindex $staging_box 1] / double($dbu)}] $members]

write_db $flow_build/floorplan.odb
