# Worst slack of each path class on a routed database and its SPEF
#
# CLASS_DB, CLASS_SPEF and CLASS_SDC name the database, the SPEF and the SDC;
# the libraries come from the make environment. CLASS_CORNER=fast times hold
# on the fast libraries instead of setup on the slow ones. With CLASS_MARGIN
# each class must keep that slack, and the script fails when one does not.

foreach name {CLASS_DB CLASS_SPEF CLASS_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  path classes: no file in $name"
    exit 1
  }
}
set corner [expr {[info exists ::env(CLASS_CORNER)] && $::env(CLASS_CORNER) ne "" ? $::env(CLASS_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  puts "FAIL  path classes: corner $corner"
  exit 1
}
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : ""}]
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set failed 0

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set corner_name [string toupper $corner]
foreach lib [concat $::env(CELL_LIB_$corner_name) $::env(SRAM_LIBS_$corner_name)] {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
read_spef $::env(CLASS_SPEF)

puts [format "period %.3f ns" [get_property [get_clocks clk] period]]

proc worst {label args} {
  global margin path_delay failed
  set paths [find_timing_paths -path_delay $path_delay {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL  $label: no timed path"
    incr failed
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set line [format "%-34s %7.3f  %s -> %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$margin eq ""} {
    puts $line
  } elseif {$slack >= $margin} {
    puts "PASS  $line"
  } else {
    puts [format "FAIL  %s, below the margin of %.2f ns" $line $margin]
    incr failed
  }
}

# Hold at the fast corner
if {$corner eq "fast"} {
  worst "hold"
  worst "hold into the macros" -to [get_pins "u_view_buffer.u_sram_*.u_macro/A_* u_ring.u_sram_*.u_macro/A_*"]
  exit [expr {$failed > 0}]
}

# Every path
worst "setup"

# Ports
worst "inputs" -from [all_inputs]
worst "outputs" -to [all_outputs]
worst "bp outputs" -to [get_ports bp_*]

# Row-position loop and reads at each view-buffer macro
foreach macro {u_sram_a_even u_sram_a_odd u_sram_b_even u_sram_b_odd} {
  set column [string index $macro 7]
  worst "loop $macro" -from [get_cells u_read_sched_$column.z*] -to [get_pins u_view_buffer.$macro.u_macro/A_ADDR*]
  worst "read $macro" -from [get_pins u_view_buffer.$macro.u_macro/A_DOUT*]
}

# Ring macros
foreach macro {u_sram_ring_a u_sram_ring_b} {
  worst "read $macro" -from [get_pins u_ring.$macro.u_macro/A_DOUT*]
  worst "into $macro" -to [get_pins u_ring.$macro.u_macro/A_*]
}

# Logic classes
worst "wedge channel products" -to [get_cells u_wedge.chan_product_*]
worst "wedge weight recurrences" -to [get_cells "u_wedge.chan_acc* u_wedge.chan_delta* u_wedge.view_acc* u_wedge.view_delta*"]
worst "plane sequencer" -to [get_cells u_plane_seq.*]
worst "lanes" -to [get_cells g_lane*]

# Endpoints by slack
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
set bins [dict create]
foreach path $paths {
  dict incr bins [expr {int(floor([get_property $path slack] * 10))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "slack %5.1f to %5.1f ns: %d endpoints" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] [dict get $bins $bin]]
}
puts "worst endpoints"
foreach path [lrange $paths 0 14] {
  puts [format "  %7.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_tns
exit [expr {$failed > 0}]
