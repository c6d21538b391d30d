# Loading a stage and holding its constraints to check_setup

# Reads the database that a stage left, with the flow's constraints and wire models.
proc load_stage {stage} {
  global flow_build platform_dir project_root
  read_db $flow_build/$stage.odb

  # Cells that the platform and the flow keep out of synthesis stay out of repair too.
  set_dont_use $::env(FLOW_DONT_USE)
  read_constraints $project_root/constraints/daphnis_cu.flow.sdc
  source $platform_dir/setRC.tcl
}

# The flow stops on a constraint that matches nothing and on anything that check_setup
# reports, such as an unconstrained endpoint or a port without a delay.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 3 "Reading $file failed: $message"
  }
  if {[regexp {\[WARNING STA-[0-9]+[^\n]*} $text warning]} {
    utl::error FLW 4 "Constraints in $file: $warning"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  puts -nonewline $text

  # Until the chains are stitched after placement, the open scan inputs are the only
  # unconstrained endpoints that are let through. They are counted, not hidden.
  set block [ord::get_db_block]
  set findings {}
  set open_scan_inputs 0
  set heading ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
      set heading $line
      if {![string match "*unconstrained endpoints*" $line]} { lappend findings $line }
      continue
    }
    if {[string match "*unconstrained endpoints*" $heading]} {
      set pin [string trim $line]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
      if {[string match */SI $pin] && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
      lappend findings "unconstrained endpoint $pin"
    }
  }
  if {$open_scan_inputs} {
    utl::warn FLW 6 "$open_scan_inputs scan inputs are open until the chains are stitched."
  }
  if {[llength $findings]} {
    utl::error FLW 5 "check_setup is not clean: [lindex $findings 0]"
  }
}
