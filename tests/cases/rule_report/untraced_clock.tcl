# Deliberate test bug: marks a data net as a clock, as a clock mux that the trace cannot pass would leave it
set database $::env(FLOW_BUILD)/final.odb
read_db $database
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    $net setSigType CLOCK
    puts "[$net getName] is now typed as a clock"
    break
  }
}
write_db $database
