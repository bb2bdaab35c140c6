# Hand-off views of the final database for one corner, or the corner-free ones
#
# VIEW_CORNER=slow or fast writes that corner's SPEF and Liberty timing model.
# Each corner runs in a session of its own: with both corners loaded, the fast
# model took the slow clock-to-output and would hide hold misses at the chip.
# VIEW_CORNER=none writes the LEF abstract, the netlist and the SDC.

source [file dirname [info script]]/pnr_setup.tcl

set view_dir $pnr_dir/views
file mkdir $view_dir
set corner $::env(VIEW_CORNER)
set top kaweah_rbn

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

if {$corner eq "none"} {
  foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty $lib
  }
  read_db $pnr_dir/6_route.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  write_verilog $view_dir/$top.v
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  write_sdc -no_timestamp $view_dir/$top.sdc
  puts "views: LEF, netlist and SDC in $view_dir"
  exit
}

# One corner
set libs [expr {$corner eq "slow" ? [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] \
                                  : [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)]}]
foreach lib $libs {
  read_liberty $lib
}
read_db $pnr_dir/6_route.odb

# The model is written from the clock alone, without the SDC's port delays
# and drivers: a driving cell on the clock port would be counted into every
# arc of the model.
create_clock -name clk -period 8.333 [get_ports clk]
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $view_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $corner SPEF and Liberty in $view_dir"
