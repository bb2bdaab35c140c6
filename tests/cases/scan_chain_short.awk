# Bad input for scan_shift_sim.sh: chain 3 listed one flop short
{ line[NR] = $0; if ($1 == 3) last = NR }
END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }
