# rtl/rbn_ring.sv
# Bad input for four_state_sim.sh: the ring count loses its reset
/^ *count <= 9'd0;$/d
