# CONSTRAINTS THAT MATCH NOTHING
# The committed constraints are read once more and every object query that
# comes back empty, or exception that is dropped for it, fails the stage.
utl::teeStringBegin
read_sdc $::env(CONSTRAINTS_FILE)
set messages [utl::teeStringEnd]
set empty 0
foreach line [split $messages "\n"] {
  if {[regexp {not found\.|does nothing} $line]} {
    incr empty
  }
}
if {$empty > 0} {
  utl::error FLW 912 "$empty constraints match nothing."
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [utl::teeStringEnd]
if {[regexp {There (are|is) ([0-9]+)} $messages -> verb count]} {
  utl::error FLW 913 "$count unconstrained endpoints or unclocked registers."
}
utl::info FLW 920 "Every constraint matches, and every endpoint is constrained."
