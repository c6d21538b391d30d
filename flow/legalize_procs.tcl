# Legalising only what a repair changed
# detailed_placement gives every cell the orientation of its row: on release 1.0's
# hold-repaired placement it turned back all 44,496 cells that optimize_mirroring had
# flipped, and stage route_repair's mirroring then flipped 44,913 again, so the placement
# that the repairs had been judged on changed pins on nearly every net. Once the design
# has a global route, the cells that a repair left as they were are held in place while
# the new and resized ones are legalised, and nothing is mirrored. On the repaired
# placement so kept, the resistance-aware route of stage global_route read -16.5 ps
# (route-layers trial).
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  set changed [expr {[llength [[ord::get_db_block] getInsts]] - [llength $held]}]
  utl::info FLW 130 "Legalising the changed cells with [llength $held] cells held in place ($changed others, fixed cells included)."
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
