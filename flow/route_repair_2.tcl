# A second round of setup repair, on a fresh global route of the first round's placement
# The fresh route of a repaired placement gives back much of the repair: in run map-pass the
# first round ended at -147.7 ps on its own route, and a fresh route of its placement read
# -321.2 ps (TNS -306.1 ns), with long detours on nets that the first route had kept short.
# A second round on that placement, and a fresh route of its result, read -217.3 ps
# (TNS -164.5 ns) and an overflow of 163, against 203.
# The stage is a trial outside the chain (flow.mk): it takes as long as route_repair, and
# with it a run from an empty folder does not reach its sign-off verdict within a working
# session. make route_repair_2 writes route_repair_2.odb, which no later stage reads.
set route_repair_stages {route_repair route_repair_2}
source [file join [file dirname [info script]] route_repair.tcl]
