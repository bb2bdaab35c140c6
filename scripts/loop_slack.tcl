# Row-position loop slack at each view-buffer macro's address pins, on a
# routed database with a slow-corner SPEF and the functional SDC's 5% derate
#
# LOOP_DB and LOOP_SPEF name the database and the SPEF; the libraries and
# the functional SDC come from the make environment.

foreach name {LOOP_DB LOOP_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  loop slack: no file in $name"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
  read_liberty $lib
}
read_db $::env(LOOP_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(LOOP_SPEF)

# Each macro's address pins, from column A's and B's z registers
# LOOP_SLACK_MARGIN raises the slack that a macro's loop must keep above 0.
set margin [expr {[info exists ::env(LOOP_SLACK_MARGIN)] && $::env(LOOP_SLACK_MARGIN) ne "" ? $::env(LOOP_SLACK_MARGIN) : 0.0}]
set failed 0
foreach macro {u_sram_a_even u_sram_a_odd u_sram_b_even u_sram_b_odd} {
  set column [string index $macro 7]
  set pins [get_pins -quiet u_view_buffer.$macro.u_macro/A_ADDR*]
  set starts [get_cells -quiet "u_read_sched_$column.z*"]
  if {[llength $pins] == 0 || [llength $starts] == 0} {
    puts "FAIL  loop slack $macro: no address pins or z registers found"
    incr failed
    continue
  }
  set path [find_timing_paths -from $starts -to $pins -path_delay max]
  if {[llength $path] == 0} {
    puts "FAIL  loop slack $macro: no timed path from the z registers"
    incr failed
    continue
  }
  set path [lindex $path 0]
  set delay_cells 0
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match sg13g2_dly* [get_property [get_lib_cells -of_objects $cell] name]]} {
      incr delay_cells
    }
  }
  set slack [get_property $path slack]
  set points [get_property $path points]
  puts [format "%s  loop slack %s: %.3f ns at %s, arrival %.3f ns, %d delay cells, margin %.2f ns" \
    [expr {$slack >= $margin && $delay_cells == 0 ? "PASS" : "FAIL"}] $macro $slack \
    [get_full_name [get_property $path endpoint]] [get_property [lindex $points end] arrival] $delay_cells $margin]
  if {$slack < $margin || $delay_cells > 0} {
    incr failed
  }
}
exit [expr {$failed > 0}]
