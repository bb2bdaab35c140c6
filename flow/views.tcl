# Hand-off views of the final database, one session each
#
# VIEW_SESSION=abstract writes the LEF abstract, the data for its antenna
# values and the netlists. VIEW_SESSION=func or shift writes that mode's SDC.
# VIEW_SESSION=slow or fast writes that corner's SPEF and Liberty model: with
# both corners loaded, the fast model took the slow clock-to-output and would
# hide hold misses at the chip.

source [file dirname [info script]]/pnr_setup.tcl

set view_dir $::env(VIEW_DIR)
set final_db $::env(FINAL_DB)
set session $::env(VIEW_SESSION)
set top kaweah_rbn
file mkdir $view_dir

# Abstract and netlists
if {$session eq "abstract"} {
  read_kit_views
  read_db $final_db

  # Obstructions are redrawn and antenna values added by scripts/lef_abstract.py.
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.abstract.lef
  set port_file $view_dir/$top.ports.txt
  source [file dirname [info script]]/../scripts/lef_ports.tcl

  # Fill, decap, tap and antenna cells are left out of the logical netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$top.v
  write_verilog -include_pwr_gnd $view_dir/${top}_physical.v
  puts "views: abstract, port data and netlists in $view_dir"
  exit
}

# Constraints of one mode
# Port delays count from a register near the mean clock arrival, as in
# sign-off, so both corners are loaded while the SDC picks that register.
if {$session in {func shift}} {
  read_kit_views
  read_db $final_db
  set ::clock_tree_built 1
  read_sdc [expr {$session eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  write_sdc -no_timestamp $view_dir/${top}_$session.sdc
  puts "views: $session SDC in $view_dir"
  exit
}

# One corner
set libs [expr {$session eq "slow" ? [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] \
                                   : [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)]}]
foreach lib $libs {
  read_liberty $lib
}
read_db $final_db

# Extraction as in sign-off
# The rules hold no via resistance, so each cut layer gets the kit's figure.
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set raw_spef $view_dir/${top}_$session.raw.spef
write_spef $raw_spef

# The rules are nominal. The corner's spread of the kit's other rule sets is
# applied as the SPEF's capacitance unit, so every reader gets the same figure.
set channel [open $raw_spef]
set spef [read $channel]
close $channel
file delete $raw_spef
set scale [dict get {slow 1.12 fast 0.88} $session]
if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" spef]} {
  error "no '*C_UNIT 1 PF' line in the extracted SPEF"
}

# A flat netlist can hold a slash in a name, which a reader would take for a
# hierarchy divider, so the divider is changed where one is found.
set header [string range $spef 0 [string first "*D_NET" $spef]]
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
  regsub {\*DIVIDER /} $spef "*DIVIDER |" spef
}
set spef_file $view_dir/${top}_$session.spef
set channel [open $spef_file w]
puts -nonewline $channel $spef
close $channel
unset spef header
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

# Model constraints
# The functional SDC without its driving cell on clk, which the model would
# count into every arc, and with scan_en free, so that the one model carries
# the arcs of both modes. The model leaves out port delays, loads and derates.
set channel [open $::env(SDC_FUNC)]
set sdc_lines [split [read $channel] "\n"]
close $channel
set model_sdc $view_dir/${top}_model_$session.sdc
set channel [open $model_sdc.in w]
foreach line $sdc_lines {
  if {![regexp {^\s*set_driving_cell\s.*\[get_ports\s+\{?clk\}?\]} $line]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc.in
file delete $model_sdc.in
unset_case_analysis [get_ports scan_en]
write_sdc -no_timestamp $model_sdc
if {![catch {exec grep -E {^set_driving_cell .*get_ports \{clk\}} $model_sdc}]} {
  error "the model constraints still drive clk through a cell"
}

set lib_file $view_dir/${top}_$session.lib
write_timing_model -library_name ${top}_$session -cell_name $top $lib_file

# Supply pins
# The model lists the supply ports as plain inputs. They are rewritten as
# supply pins, so that a chip-level timer does not take them for signals.
set channel [open $lib_file]
set liberty [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([\d.]+)} $liberty -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set supply_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $liberty $supply_pin liberty]} {
    error "no pin $name in $lib_file"
  }
  append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {(\n *nom_voltage[^\n]*\n)} $liberty "\\1$voltage_maps" liberty
set channel [open $lib_file w]
puts -nonewline $channel $liberty
close $channel
puts "views: $session SPEF, model constraints and Liberty in $view_dir"
