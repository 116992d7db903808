# The ECO round's check of its detailed route: the router ends after its last
# iteration whether or not its violations are gone, so the round stops with an
# error on a violation report that lists any, or on none written (a round whose
# rerouted nets kept 4,558 violations through 64 iterations went on to the
# GDS, runs/engine_eco_4.rst).
proc eco_drc_check {drc_file} {
  if {![file exists $drc_file]} {
    utl::error FLW 969 "the ECO's detailed route wrote no violation report $drc_file"
  }
  set stream [open $drc_file]
  set text [read $stream]
  close $stream
  set violations [regexp -all -line {^violation type:} $text]
  if {$violations > 0} {
    utl::error FLW 968 "$violations violations left after the ECO's detailed route ($drc_file)"
  }
  if {[string trim $text] ne ""} {
    utl::error FLW 966 "unparsed lines in the violation report $drc_file"
  }
  utl::info FLW 967 "the ECO's detailed route left no violation"
}
