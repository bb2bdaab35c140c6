# Bad input for scan_shift_sim.sh: chain 7 left out of the list
$1 != 7
