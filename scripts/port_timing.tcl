# Clock arrival at the port registers and the block's own port timing, at one corner
#
# FIGURE_CORNER=slow|fast openroad -exit -no_init scripts/port_timing.tcl
# Reads FINAL_DB with the corner's SPEF from the views and writes
# VIEW_DIR/port_timing_CORNER.txt, which scripts/integration_tables.py reads.

set corner $::env(FIGURE_CORNER)
set view_dir $::env(VIEW_DIR)
set top kaweah_rbn
set_thread_count $::env(PNR_THREADS)

set libs [expr {$corner eq "slow" ? [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] \
                                  : [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)]}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set spef $view_dir/${top}_$corner.spef
if {![file exists $spef]} {
  error "no $spef: make views first"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints
# The functional SDC as the model sees it: no driver on clk, scan_en free,
# and no port budgets. Every port is timed from an ideal edge on clk with
# no uncertainty, so a slack reads directly as the port's requirement. The
# derates stay, as in sign-off.
set channel [open $::env(SDC_FUNC)]
set sdc_lines [split [read $channel] "\n"]
close $channel
set measure_sdc $view_dir/port_timing_$corner.sdc
set channel [open $measure_sdc w]
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell\s.*\[get_ports\s+\{?clk\}?\]} $line] ||
      [regexp {^\s*set_(input|output)_delay\s} $line]} {
    continue
  }
  puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_sdc $measure_sdc
file delete $measure_sdc
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty 0 [get_clocks clk]
set_operating_conditions -analysis_type on_chip_variation
set inputs {}
foreach port [all_inputs] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ne "clk"} {
    lappend inputs [get_full_name $port]
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs [get_full_name $port]
  }
}
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set period [get_property [get_clocks clk] period]

set out [open $view_dir/port_timing_$corner.txt w]
puts $out "database $::env(FINAL_DB)"
puts $out "spef $spef"
puts $out "period $period"

# Worst slack of one port, or "" where nothing is timed. The timer frees its
# path ends at the next search, so only the figure is kept.
proc worst_slack {direction port side} {
  set paths [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] [get_ports $port] -path_delay $side]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc clock_pin_of {pin} {
  set instance [get_cells -of_objects $pin]
  return [get_pins -of_objects $instance -filter "is_register_clock==1"]
}

# Port registers
# The registers that capture an input or launch an output. scan_en is left
# out, since it reaches every scan flop.
set port_registers {}
foreach port $inputs {
  if {$port eq "scan_en"} {
    continue
  }
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne "NULL"} {
      dict set port_registers [get_full_name $clock_pin] $port
    }
  }
}
foreach port $outputs {
  foreach path [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 100] {
    foreach clock_pin [clock_pin_of [get_property $path startpoint]] {
      dict set port_registers [get_full_name $clock_pin] $port
    }
  }
}

# Clock arrival at every register, early and late, with the derates
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set port [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "-"}]
  puts $out [format "register %s %s %.4f %.4f" $name $port $early $late]
}

# Port timing
# Inputs give setup and hold at the clk pin, outputs the latest and earliest
# clock to output. Once with the derates, as the block is signed off, and
# once without, as the model is made.
proc port_timing {out condition inputs outputs period} {
  foreach port $inputs {
    set setup [worst_slack input $port max]
    set hold [worst_slack input $port min]
    if {$setup eq "" || $hold eq ""} {
      puts $out "untimed $condition $port"
      continue
    }
    puts $out [format "input %s %s %.4f %.4f" $condition $port [expr {$period - $setup}] [expr {-$hold}]]
  }
  foreach port $outputs {
    set setup [worst_slack output $port max]
    set hold [worst_slack output $port min]
    if {$setup eq "" || $hold eq ""} {
      puts $out "untimed $condition $port"
      continue
    }
    set load [expr {([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max]) * 1e12}]
    puts $out [format "output %s %s %.4f %.4f %.4f" $condition $port [expr {$period - $setup}] $hold $load]
  }
}

port_timing $out derated $inputs $outputs $period
unset_timing_derate
port_timing $out nominal $inputs $outputs $period
close $out
puts "port_timing: $corner figures in $view_dir/port_timing_$corner.txt"
