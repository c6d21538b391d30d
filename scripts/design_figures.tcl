# Design figures of a placed or routed database and of a bench run, with the SLVT share held to its bar
set project_root [file normalize [file join [file dirname [info script]] ..]]

set failures {}
set rows {}
proc figure {name value unit bar passed} {
  global failures rows
  set verdict [expr {$bar eq "-" ? "-" : ($passed ? "PASS" : "FAIL")}]
  lappend rows [list $name $value $unit $bar $verdict]
  if {!$passed} { lappend failures $name }
}

foreach name {FIGURES_ODB FIGURES_BENCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 330 "$name is not set."
  }
}
if {![file exists $::env(FIGURES_ODB)]} {
  utl::error FLW 331 "$::env(FIGURES_ODB) is missing."
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Areas by kind of instance
# Fill, decap, taps and end caps are not cells of the design. Tie cells are.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    } elseif {![string match *_L $name] && ![string match *_R $name]} {
      lappend unknown $name
    }
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  utl::error FLW 332 "[llength $unknown] instances have masters of no known kind or threshold, such as [lindex $unknown 0]."
}
if {!$cells} {
  utl::error FLW 333 "The database holds no standard cells."
}

# Threshold mix
set slvt_share [expr {100.0 * $slvt / $cells}]
figure slvt_share [format "%.2f" $slvt_share] % "at most 28" [expr {$slvt_share <= 28.0}]
figure standard_cells $cells "" - 1
figure slvt_cells $slvt "" - 1

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
figure die_width [format "%.3f" [expr {[$die dx] / $dbu}]] um - 1
figure die_height [format "%.3f" [expr {[$die dy] / $dbu}]] um - 1
figure die_area [format "%.1f" [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]] um2 - 1
figure core_area [format "%.1f" $core_area] um2 - 1
figure cell_area [format "%.1f" $cell_area] um2 - 1
figure macro_area [format "%.1f" $macro_area] um2 - 1
figure tap_area [format "%.1f" $tap_area] um2 - 1
figure core_utilization [format "%.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] % - 1

# Bench runs
# A folder of run logs (a sign-off run's bench folder, or the run folder above it) or one
# log. A figure of the workload comes from the run named after it, and a maximum or
# minimum is taken over every run, as sign-off takes them.
set bench $::env(FIGURES_BENCH)
if {[file isdirectory $bench/bench]} { set bench $bench/bench }
if {[file isdirectory $bench]} {
  set logs [lsort [glob -nocomplain -directory $bench run.*.log]]
} else {
  set logs [list $bench]
}
if {![llength $logs] || ![file exists [lindex $logs 0]]} {
  utl::error FLW 334 "No bench log at $::env(FIGURES_BENCH)."
}
set printed {}
foreach log $logs {
  set run [regsub {^run\.(.*)\.log$} [file tail $log] {\1}]
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    utl::error FLW 335 "Bench run $run did not pass, so its figures are not used ($log)."
  }
  foreach line [split $text \n] {
    if {![string match "FIGURE *" $line]} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      utl::error FLW 336 "Unreadable figure line in $log: $line"
    }
    dict lappend printed [lindex $line 1] [list $run [lindex $line 2]]
  }
}

proc bench_figure {name} {
  global printed
  if {[regexp {^bench_(max|min)_(.+)$} $name -> kind base]} {
    if {![dict exists $printed $base]} { return "" }
    set values [lmap entry [dict get $printed $base] { lindex $entry 1 }]
    return [tcl::mathfunc::$kind {*}$values]
  }
  if {![regexp {^bench_(.+)$} $name -> base] || ![dict exists $printed $base]} { return "" }
  set entries [dict get $printed $base]
  foreach entry $entries {
    if {[string match *workload* [lindex $entry 0]]} { return [lindex $entry 1] }
  }
  return [lindex $entries 0 1]
}

# Bench figures named by the goals of the locked limits
set limits $project_root/signoff/daphnis_cu.limits.toml
set channel [open $limits]
set goals {}
set in_goal 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    set in_goal [expr {$line eq "\[\[goal\]\]"}]
    if {$in_goal} { lappend goals {} }
    continue
  }
  if {!$in_goal || ![regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} continue
  lset goals end [dict replace [lindex $goals end] $key $value]
}
close $channel
if {![llength $goals]} {
  utl::error FLW 337 "$limits holds no goal."
}
foreach goal $goals {
  set name [dict get $goal figure]
  # Layout goals, such as the die area, are reported from the database above.
  if {![string match bench_* $name]} continue
  set value [bench_figure $name]
  if {$value eq ""} {
    utl::error FLW 338 "Goal $name has no figure in the bench logs at $::env(FIGURES_BENCH)."
  }
  # Sign-off's goals check judges these figures, so they are reported here and not judged.
  figure $name $value cycles "-" 1
}

puts [format "%-34s %12s %-6s %-14s %s" figure value unit bar verdict]
foreach row $rows {
  puts [format "%-34s %12s %-6s %-14s %s" {*}$row]
}
puts "database $::env(FIGURES_ODB), bench [llength $logs] logs at $bench"
if {[llength $failures]} {
  puts "DESIGN FIGURES FAIL"
  utl::error FLW 340 "Bars missed: $failures"
}
puts "DESIGN FIGURES PASS"
