# The routing stages' antenna check on a final database with one violation
#
# Metal3's cumulative-area limit is lowered in the session until one net
# exceeds it, and require_no_antennas must then stop as the stage would.

source [file dirname [info script]]/../../flow/pnr_setup.tcl

read_db $::env(ANTENNA_SOURCE)
set rule [[[ord::get_db_tech] findLayer Metal3] getDefaultAntennaRule]

# Bisection on the limit, down to one violating net
set high [$rule getCAR]
set low 0.0
$rule setCAR $high
if {[check_antennas] != 0} {
  error "the source database already violates the antenna rules"
}
for {set step 0} {$step < 16} {incr step} {
  set middle [expr {($low + $high) / 2.0}]
  $rule setCAR $middle
  set count [check_antennas]
  if {$count == 0} {
    set high $middle
  } else {
    set low $middle
    if {$count == 1} {
      break
    }
  }
}
$rule setCAR $low
puts [format "antenna case: Metal3 cumulative-area limit %.3f" $low]

require_no_antennas $pnr_dir/antenna_left.rpt
