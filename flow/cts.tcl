# Clock tree from the west clk port, then timing repair against the built tree

source [file dirname [info script]]/pnr_setup.tcl

load_stage 4_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the macros a tree of their own and clock them
# well apart from their capture registers. Their clock pins leave the net
# now and join the register tree once it stands.
set sram_clock_nets {}
foreach master $sram_masters {
  foreach inst [instances_of_master $master] {
    set clock_pin [$inst findITerm A_CLK]
    lappend sram_clock_nets $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# Tree
# Buffers stand up to 200 um apart, so the gated registers' trees take few
# repeaters after their gate and the tree's own insertion delay lies below
# the specification's reference; buffers at the root then bring it to the
# reference (Insertion delay, below). The low-power level keeps 100 um
# (CTS_BUF_DISTANCE): at 200 um the trees of its 40 clock gates spread its arcs
# over 0.652 ns at the slow corner (route-17), beyond the reference's
# 0.542 ns and the tolerance, while at 100 um its tree lies at the reference
# with no root buffer (route-15: 1.876 and 0.811 ns, spread 0.433 ns).
# The kit's Liberty allows a fanout of 8, on clock nets too. Leaves take 7
# sinks, so each can take one macro clock pin later. The tree builder also
# takes the root buffer for the top buffers under each clock gate and for
# its delay buffers, so the low-power level gives drive 8 there
# (CTS_ROOT_BUFFER).
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "sg13g2_buf_16"}]
set buffer_distance [expr {[info exists ::env(CTS_BUF_DISTANCE)] ? $::env(CTS_BUF_DISTANCE) : 200}]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_buffer -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $buffer_distance -balance_levels -repair_clock_nets

# Macros onto the register tree
# Each macro's clock pin joins the ungated leaf net whose driver is nearest
# the registers that capture its A_DOUT. Leaves behind a clock gate are
# never used, since the macro's clock must run while its readers sleep.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Ungated nets of the tree that clock at least one register directly
proc ungated_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Registers on each A_DOUT net, directly or behind one gate (the ring's
# entry registers have their synchronous reset ahead of D)
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && ![$load isOutputSignal] && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $macro && ![$load isOutputSignal] && [[$inst getMaster] isSequential]} {
          lappend flops $inst
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Registers on branch nets
# The tree builder hangs a few registers on a branch net among the buffers of
# the next level, and these are clocked up to 0.35 ns before their leaf
# neighbours (route-7: u_wedge.chan_product_1[17], the worst endpoint, and
# read_done, read_third and in_word). Each such group gets a leaf buffer of
# its own, which brings it to the leaf level.
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set repeaters 0
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_repeater $inst]} {
      incr repeaters
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {$repeaters < 2 || [llength $pins] == 0} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$sum_x / [llength $pins] / $dbu}]
  set y [expr {$sum_y / [llength $pins] / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_branch_$leaf_buffers -net_name clknet_branch_$leaf_buffers
  puts "cts: leaf buffer on [$net getName] for [llength $pins] registers, [get_full_name [lindex $pins 0]]"
  incr leaf_buffers
}
puts "cts: $leaf_buffers leaf buffers for registers on branch nets"

# Wide clock nets
# Registers spread along an edge behind a clock gate of their own (the 64
# bp_sample registers of the low-power level) can leave the gate's top buffer
# driving all 16 leaves, twice the kit's fanout limit. The loads of such a net
# are split by height into groups of at most seven, each behind a buffer, and
# a net that then drives more than eight buffers is split again. A base with
# such a net would fail sign-off's fanout check, so at the released levels
# this step finds nothing to do.
set split_buffers 0
set wide_nets [list]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend wide_nets $net
  }
}
while {[llength $wide_nets] > 0} {
  set net [lindex $wide_nets 0]
  set wide_nets [lrange $wide_nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $y $x [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + 6) / 7}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set dbu [$block getDbUnitsPerMicron]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 0]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 2}] \
      -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
      -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
    incr split_buffers
  }
  puts "cts: [$net getName] split, [llength $loads] loads behind $groups buffers"
  lappend wide_nets $net
}
puts "cts: $split_buffers buffers on wide clock nets"

# Wedge product skew
# The wedge's channel products take a 12 by 17 bit multiply in one cycle, and
# the round and view difference after them had 0.4 ns to spare on route-7
# (kit Liberty, slow corner). So the product registers are clocked one buffer
# after their leaf, which moves about 0.13 ns from the next stage to the
# multiply. The low-power level, whose products had no slack left with one
# buffer, takes two in series (PRODUCT_SKEW_BUFFERS).
set skew_levels [expr {[info exists ::env(PRODUCT_SKEW_BUFFERS)] ? $::env(PRODUCT_SKEW_BUFFERS) : 1}]
set product_pins [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {[string match u_wedge.chan_product_* [$inst getName]] && $iterm ne "NULL"} {
    dict lappend product_pins [[$iterm getNet] getName] $iterm
  }
}
set skew_buffers 0
dict for {name iterms} $product_pins {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lappend pins [sta::find_pin [[$iterm getInst] getName]/CLK]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers
  # The tool makes each buffer's name unique, so the one in front is found
  # as the driver of the net that the previous one drives.
  set load [lindex $iterms 0]
  for {set level 1} {$level < $skew_levels} {incr level} {
    set front [[[$load getNet] getFirstOutput] getInst]
    set load [$front findITerm A]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin [$front getName]/A]] -location $location \
      -buffer_name clkbuf_skew_${skew_buffers}_$level -net_name clknet_skew_${skew_buffers}_$level
  }
  incr skew_buffers
}
puts "cts: $skew_buffers skew buffers for [llength [concat {*}[dict values $product_pins]]] wedge product registers"

foreach {macro root_net} $sram_clock_nets {
  set flops [capture_flops $macro]
  if {[llength $flops] == 0} {
    set flops [list $macro]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set clock_pin [$flop findITerm [expr {$flop eq $macro ? "A_CLK" : "CLK"}]]
    lassign [$clock_pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $flops]}]
  set target_y [expr {$sum_y / [llength $flops]}]

  set chosen $root_net
  set best_distance Inf
  foreach net [ungated_leaves $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [sink_count $net] >= 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set chosen $net
    }
  }
  [$macro findITerm A_CLK] connect $chosen
  puts "cts: [$macro getName] clocked from [$chosen getName], [llength $flops] capture registers"
}

# Insertion delay
# Buffers between clk and the tree's root bring the tree's insertion delay
# towards the reference (pnr_setup.tcl, Clock insertion delay). They are
# chosen by tree_size.tcl in a session of its own and only put in here. Its
# measure reads the constraints again and writes timing models, and a
# session left that way repairs differently, even with no root buffer.
save_stage 5_cts_tree.odb
set tree_sizes $pnr_dir/reports/5_cts_tree.txt
exec env TREE_STAGE=cts TREE_SIZES=$tree_sizes openroad -exit -no_init -no_splash $::flow_dir/tree_size.tcl \
  >$pnr_dir/logs/5_cts_tree.log 2>@1
puts [exec grep {^tree:} $pnr_dir/logs/5_cts_tree.log]
file delete $pnr_dir/5_cts_tree.odb
set channel [open $tree_sizes]
set root_cells {}
foreach line [split [string trim [read $channel]] "\n"] {
  lappend root_cells [lindex $line 1]
}
close $channel
foreach cell [lreverse $root_cells] {
  add_root_buffer $cell
}
puts "cts: [llength [root_buffers]] root buffers"

# Timing with the built tree
# The constraints are read again with the tree built, so that the port
# delays count from the mean register arrival and the clock is propagated.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# The row-position loop ends at the 512x64 macros' A_ADDR. Hold is repaired
# ahead of the address mux, so the nets into A_ADDR get no delay cells.
foreach inst [instances_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
  foreach iterm [$inst getITerms] {
    if {[string match A_ADDR* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

# Legalization
set_cell_padding
detailed_placement
check_placement -verbose
save_stage 5_cts.odb

# Reports
estimate_parasitics -placement
set report_stage 5_cts
source [file dirname [info script]]/report.tcl
report_clock_skew > $pnr_dir/reports/5_cts.skew.rpt
