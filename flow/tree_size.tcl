# Root buffers of the clock tree, chosen in a session of their own
#
# TREE_STAGE=cts reads the clock stage's tree (5_cts_tree.odb) with the
# flow's constraints and placement estimates, and picks the number and sizes
# of the root buffers. TREE_STAGE=eco reads the routed database with the
# extraction that eco.tcl made of it (7_eco_before, both corners) and the
# views' model constraints, which a session that has read the flow's SDC
# cannot take back, and sizes the root buffers to the reference. Either
# writes TREE_SIZES, one "instance master" line for each root buffer from
# the port on, and the stage applies it.

source [file dirname [info script]]/pnr_setup.tcl

set reference [clock_tree_reference]
set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "eco"}]

if {$stage eq "cts"} {
  load_stage 5_cts_tree.odb

  # Aim
  # The measure here is write_timing_model's on placement estimates with the
  # flow's constraints, whose driving cell on clk the views leave out. On
  # route-16's trees it lay 0.144 to 0.223 ns (slow) and 0.066 to 0.114 ns
  # (fast) above the views' measure of the routed, extracted tree, so the
  # targets are the reference plus 0.10 and 0.04 ns, and the routed tree then
  # lies at or below the reference. The ECO stage sizes the root buffers to
  # the reference on the extraction. From buf_16 that can only add delay, so
  # a tree that still lies above the reference with smaller root buffers
  # keeps the difference.
  set targets [dict create slow [expr {[dict get $reference slow] + 0.10}] fast [expr {[dict get $reference fast] + 0.04}]]
  set refresh {estimate_parasitics -placement}
  eval $refresh
  set means [clock_tree_means]
  puts "tree: clock-tree mean [format_means $means] with no root buffer"

  # Count
  # sg13g2_buf_16, the smallest step (about 0.1 ns slow), goes in until the
  # slow mean reaches its target, less the last one if that brings both
  # corners nearer.
  while {[dict get $means slow] < [dict get $targets slow] && [llength [root_buffers]] < 8} {
    add_root_buffer sg13g2_buf_16
    eval $refresh
    set means [clock_tree_means]
    puts "tree: [llength [root_buffers]] root buffers, clock-tree mean [format_means $means]"
  }
  if {[llength [root_buffers]] > 0} {
    set error [tree_error $means $targets]
    set last_name [[lindex [root_buffers] 0] getName]
    remove_buffers $last_name
    set block [ord::get_db_block]
    if {[$block findInst $last_name] ne "NULL" || [llength [[[$block findBTerm clk] getNet] getITerms]] != 1} {
      error "tree: root buffer $last_name did not come out cleanly"
    }
    eval $refresh
    set fewer [clock_tree_means]
    if {[tree_error $fewer $targets] < $error} {
      set means $fewer
    } else {
      add_root_buffer sg13g2_buf_16
    }
  }
} else {
  read_kit_views
  read_db $pnr_dir/6_route.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $pnr_dir/7_eco_before_$corner.spef
  }
  read_model_sdc
  set targets $reference
  set refresh {}
  puts "tree: [llength [root_buffers]] root buffers, clock-tree mean [format_means [clock_tree_means]] on the extraction (reference [format_means $reference])"
}

# Sizes
set means [size_root_buffers $targets $refresh]
puts "tree: [llength [root_buffers]] root buffers, clock-tree mean [format_means $means] (targets [format_means $targets])"
set channel [open $::env(TREE_SIZES) w]
foreach inst [root_buffers] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
