# Synthesis of kaweah_rbn to the SG13G2 standard cells, flat, at the slow corner
# Run from the project root: yosys -c flow/synth.tcl

yosys -import
package require json

# ABC hangs in a long temporary path when TERM is unset, as in CI.
set ::env(TMPDIR) /tmp

set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
file mkdir $out_dir

set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set loop_ps 2500
set logic_ps 6000
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

# Clock gates come only from the RTL's wrapper. The bus keeper and the drive-2 reset flop are left out
# as in the kit's flow platform.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# Kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# RTL
set sources [dict get $design files]
set includes {}
foreach path [dict get $design inc] {
  lappend includes -I $path
}
read_slang --top $top --ignore-assertions --keep-hierarchy {*}$includes {*}$sources
hierarchy -check -top $top

# Generic synthesis
# Yosys maps adders to ripple carry by default, which leaves the 24-bit row recurrence short of the
# period at the slow corner. Adders get a Kogge-Stone carry tree instead, and multipliers Booth encoding.
synth -top $top -booth -run :fine
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# Register names
# Each flop takes the name of the register bit it holds, so that equivalence matches registers by name.
splitnets
yosys rename -wire t:*DFF*

# Flop mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# Logic mapped for delay at the clock period
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
# The row-position loop must leave room for the wire to the far address pins
# and the column's address mux, so its module is mapped for a tighter delay.
# At the full period ABC trades the loop's adders back to ripple carry.
abc -D $loop_ps -liberty $cell_lib -constr $constraints {*}$dont_use rbn_read_sched*
# The rest is mapped for about three quarters of the period. At the full
# period ABC recovers area on every adder, and placement wires then left the
# ring's bound check and the lane multipliers over 1 ns short.
abc -D $logic_ps -liberty $cell_lib -constr $constraints {*}$dont_use
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports
tee -o $out_dir/$top.check.txt check -assert -mapped
tee -o $out_dir/$top.stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -q -o $out_dir/$top.stat.json stat -json

set handle [open $out_dir/$top.stat.json]
set counts [dict get [json::json2dict [read $handle]] design num_cells_by_type]
close $handle
set total 0
set buffers 0
set ties 0
set flops 0
dict for {cell count} $counts {
  incr total $count
  if {[regexp {^sg13g2_buf_} $cell]} { incr buffers $count }
  if {[regexp {^sg13g2_tie} $cell]} { incr ties $count }
  if {[regexp {^sg13g2_s?dfr} $cell]} { incr flops $count }
}
set logic [expr {$total - $buffers - $ties}]
set handle [open $out_dir/$top.cells.txt w]
foreach {label value} [list cells $total buffers $buffers ties $ties logic_cells $logic registers $flops] {
  puts $handle [format "%-12s %d" $label $value]
}
close $handle
log "cells $total, buffers $buffers, ties $ties, logic cells $logic, registers $flops"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
