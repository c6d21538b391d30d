# Deliberate test bug: slides a padded cell against its left neighbour in the routed database
source [file join [file dirname [info script]] .. .. .. flow kit_rules.tcl]
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]

# Cells that count as neighbours, by row
set padded {}
foreach name [wide_cell_masters] { dict set padded $name 1 }
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}

# The first padded cell with a neighbour on its left, the fill between them removed
set moved ""
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells] && $moved eq ""} {incr index} {
    set inst [lindex $cells $index 1]
    if {![dict exists $padded [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set left [[lindex $cells $index-1 1] getBBox]
    set gap [list [$left xMax] $y [[$inst getBBox] xMin] [expr {$y + 1}]]
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[regexp {^(FILLER|DECAP)} [[$other getMaster] getName]] && [$box yMin] == $y &&
          [$box xMin] < [lindex $gap 2] && [$box xMax] > [lindex $gap 0]} {
        odb::dbInst_destroy $other
      }
    }
    $inst setLocation [$left xMax] [[$inst getBBox] yMin]
    set moved $inst
  }
  if {$moved ne ""} break
}
if {$moved eq ""} { error "no padded cell with a left neighbour" }
puts "[$moved getName] now abuts its left neighbour"
write_db $database
