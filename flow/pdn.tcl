# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

source [file dirname [info script]]/pnr_setup.tcl

load_stage 2_scan.odb

# Supply nets
# The SRAMs' array supply joins the core supply, since the block has one
# supply and its macros run at the core voltage.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins, so the chip feeds them
# from TopMetal2, which the block leaves free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins stand upright on Metal4 every 5.6 um, VDD! only in
# the periphery's 39 um along the pin edge and VDDARRAY! over the array.
# Horizontal Metal5 straps every 20 um cross both, whichever way the macro
# is flipped, and TopMetal1 lands on them.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check and save
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
puts "pdn: grid built, every supply pin connected"

save_stage 3_pdn.odb
