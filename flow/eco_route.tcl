# Extraction of the routed ECO, and the choice between it and eco.odb
# Extraction drops the router's patches from the wires of this session, so the chosen
# database is copied as another session wrote it, never written from here.
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1

load_stage eco_route_detail
flow_exceptions
step_done load

# Figures of eco.odb
# Its swaps kept every wire, so its figures in session were those of its extraction.
set eco [read_figures $flow_build/reports/eco_figures.txt]
report_figures eco.odb $eco

set worse {}
if {![design_is_routed -verbose]} {
  lappend worse unrouted
} else {
  define_process_corner -ext_model_index 0 X
  extract_routed $flow_build/eco_route_detail.spef
  report_parasitic_annotation
  step_done extraction

  set markers [count_markers $flow_build/reports/eco_route_detail_drc.rpt]
  set routed [dict merge [eco_figures] [dict create markers $markers]]
  report_figures eco_route_detail.odb $routed
  report_routed_timing

  # Comparison
  # Slacks are worse when lower, counts when higher. Equal figures keep the routed ECO.
  dict for {figure value} $eco {
    if {![dict exists $routed $figure]} {
      utl::error FLW 160 "The routed ECO has no figure $figure."
    }
    set new [dict get $routed $figure]
    if {[string match *_worst $figure] || [string match *_total $figure]} {
      if {$new < $value} { lappend worse "$figure $new against $value" }
    } elseif {$new > $value} {
      lappend worse "$figure $new against $value"
    }
  }
}

# Choice
if {[llength $worse]} {
  utl::warn FLW 161 "The routed ECO is worse in [llength $worse] figures ([join $worse {, }]), so eco_route.odb is a copy of eco.odb."
  file copy -force $flow_build/eco.odb $flow_build/eco_route.odb.tmp
  set chosen $eco
} else {
  utl::info FLW 162 "No figure of the routed ECO is worse than those of eco.odb, so eco_route.odb is the routed ECO."
  file copy -force $flow_build/eco_route_detail.odb $flow_build/eco_route.odb.tmp
  set chosen $routed
}
write_figures $flow_build/reports/eco_route_figures.txt $chosen
file rename -force $flow_build/eco_route.odb.tmp $flow_build/eco_route.odb
step_done choice
