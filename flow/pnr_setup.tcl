# Kit views, corners and parasitic estimates shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [info script]]
set pnr_dir $::env(PNR_DIR)
set_thread_count $::env(PNR_THREADS)

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Libraries
# Kit files come from the top Makefile, the same ones that synthesis reads.
proc read_kit_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }

  # Setup is judged at the slow corner and hold at the fast one. The kit
  # ships the SRAMs' fast view at -55 C only, so it stands in for -40 C.
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

# Parasitic estimates
# Per-layer figures fitted to sign-off's extraction of a routed run, with its
# capacitance scale for each corner. The platform's figures put Metal5 at
# 0.086 fF/um where the extraction reads 0.21 (runs/rc-correlation.rst).
proc set_layout_rc {} {
  source $::flow_dir/layer_rc.tcl
}

# Routing layers
# Signals stay on Metal2 to Metal5, since TopMetal1 carries the grid and
# TopMetal2 belongs to the chip.
set signal_bottom_layer Metal2
set signal_top_layer Metal5

proc set_signal_layers {} {
  global signal_bottom_layer signal_top_layer
  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal3-$signal_top_layer
}

# Databases from the clock stage on have a tree, so the constraints are read
# with propagated clocks there.
proc load_stage {database} {
  global pnr_dir
  read_kit_views
  read_db $pnr_dir/$database
  set ::clock_tree_built [regexp {^[5-9]_} $database]
  read_flow_sdc
  set_layout_rc
  set_signal_layers
}

# Constraints
# The flow leaves scan_en free, so that its tree to every scan flop is
# buffered and shift paths get hold repair. Sign-off holds it by case
# analysis in each mode.
proc read_flow_sdc {} {
  read_sdc $::env(PNR_SDC)
  unset_case_analysis [get_ports scan_en]
}

proc save_stage {database} {
  global pnr_dir
  write_db $pnr_dir/$database
}

# Design instances
proc instances_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Returns the one instance of the master whose hierarchical name holds the
# given path element, whatever the separator of the netlist.
proc find_macro {master element} {
  set found {}
  foreach inst [instances_of_master $master] {
    if {[regexp "(^|\[./\])${element}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $element, found [llength $found]"
  }
  return [lindex $found 0]
}

# Setup repair strings rebuffer cells one after another on a path. They are
# timed stacked at one spot, and legalization then spreads them tens of
# microns apart: on the wedge's product path 18 in a row cost 3 ns after
# the tree (run cts-11). Every rebuffer that drives or is driven by another
# one is removed before legalization.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend names [$inst getName] [[$driver getInst] getName]
    }
  }
  set names [lsort -unique $names]
  # remove_buffers with no name strips every buffer, the clock tree too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains: [llength $names] cells removed"
}

# Placement padding
# One site each side of every cell, but none inside the spare clusters,
# whose cells abut and stay fixed.
proc set_cell_padding {} {
  set_placement_padding -global -left 1 -right 1
  set spares [get_cells -quiet spare_*]
  if {[llength $spares] > 0} {
    set_placement_padding -instances $spares -left 0 -right 0
  }
}

# Extracted parasitics
# The routed wires are extracted with the kit's rules and sign-off's via
# resistances, in a session of their own, and each corner gets sign-off's
# capacitance scale, so that repair sees the detours and coupling that the
# global-route estimate missed.
proc read_extracted {database name} {
  global pnr_dir
  set spef $pnr_dir/$name.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -no_splash $::flow_dir/extract.tcl >$pnr_dir/logs/${name}_extract.log 2>@1
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no C_UNIT line in $spef"
    }
    set handle [open $pnr_dir/${name}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $pnr_dir/${name}_$corner.spef
  }
}

# Antenna repair
# Some nets are dont_touch: those into the buffer macros' A_ADDR, against
# hold cells (cts.tcl), and the spare cells' ties. A diode is no delay cell
# and changes no logic, so the repair gets them free for its run, and they
# are held again after it.
proc repair_antennas_with_held_nets {args} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  repair_antennas {*}$args
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# A routing stage repairs antennas for up to this many rounds, then checks.
set antenna_rounds 4

proc require_no_antennas {report} {
  set violations [check_antennas -report_file $report]
  if {$violations > 0} {
    error "nets with antenna violations after the repair rounds: $violations ($report)"
  }
  puts "antennas: no violation"
}

# Clock insertion delay
# A chip balances its tree to the block's insertion delay, so the mean of the
# four clock-tree arcs of every level's Liberty models must stay within the
# specification's tolerance (0.1 ns slow, 0.05 ns fast) of the reference's
# (doc/spec.rst, Insertion delay). The reference's arcs come from the
# Makefile (CLOCK_TREE_SLOW, CLOCK_TREE_FAST). The clock stage builds the
# tree and buffers between clk and its root (cts.tcl); the ECO stage sizes
# those root buffers on the extraction of the routed wires (tree_size.tcl,
# eco.tcl).
set tree_tolerances {slow 0.1 fast 0.05}

proc clock_tree_reference {} {
  set reference {}
  foreach {scene variable} {slow CLOCK_TREE_SLOW fast CLOCK_TREE_FAST} {
    if {![info exists ::env($variable)]} {
      error "no $variable in the environment: the Makefile exports the reference's arcs"
    }
    set arcs [split $::env($variable) ,]
    if {[llength $arcs] != 4} {
      error "$variable holds [llength $arcs] of 4 arcs"
    }
    dict set reference $scene [expr {[tcl::mathop::+ {*}$arcs] / 4.0}]
  }
  return $reference
}

# The constraints that the views write the models from: the flow's SDC
# without the driving cell on clk, with scan_en free. A session that read the
# flow's SDC keeps its driving cell, so this is read into a fresh session.
proc read_model_sdc {} {
  global pnr_dir
  set channel [open $::env(PNR_SDC)]
  set lines [split [read $channel] "\n"]
  close $channel
  set model_sdc $pnr_dir/reports/tree_model.sdc
  file mkdir $pnr_dir/reports
  set channel [open $model_sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s.*\[get_ports\s+\{?clk\}?\]} $line]} {
      puts $channel $line
    }
  }
  close $channel
  set ::clock_tree_built 1
  read_sdc $model_sdc
  file delete $model_sdc
  unset_case_analysis [get_ports scan_en]
}

# Mean of the four clock-tree arcs of the model that write_timing_model
# writes at each corner, on the parasitics and constraints in hand
proc clock_tree_means {} {
  global pnr_dir
  set means {}
  foreach scene {slow fast} {
    set lib_file $pnr_dir/reports/tree_$scene.lib
    write_timing_model -scene $scene -library_name tree_$scene -cell_name kaweah_rbn $lib_file
    set channel [open $lib_file]
    set liberty [read $channel]
    close $channel
    file delete $lib_file
    # Each arc is read from its timing type to the end of its group: one
    # expression over the whole model takes minutes.
    set arcs {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set start 0
      while {[set at [string first "timing_type : $type;" $liberty $start]] >= 0} {
        set end [string first "\n      \}" $liberty $at]
        if {$end < 0} {
          error "unterminated $type arc in the $scene model"
        }
        set body [string range $liberty $at $end]
        foreach {match value} [regexp -all -inline {cell_(?:rise|fall)\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $body] {
          lappend arcs $value
        }
        set start [expr {$at + 1}]
      }
    }
    if {[llength $arcs] != 4} {
      error "[llength $arcs] of 4 clock-tree arcs in the $scene model"
    }
    dict set means $scene [expr {[tcl::mathop::+ {*}$arcs] / 4.0}]
  }
  return $means
}

# Distance of the means from the targets: the worse corner's, over its tolerance
proc tree_error {means targets} {
  set worst 0.0
  foreach scene {slow fast} {
    set off [expr {abs([dict get $means $scene] - [dict get $targets $scene]) / [dict get $::tree_tolerances $scene]}]
    set worst [expr {max($worst, $off)}]
  }
  return $worst
}

proc format_means {means} {
  return [format "%.3f ns slow, %.3f ns fast" [dict get $means slow] [dict get $means fast]]
}

proc is_clock_repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]
}

# A buffer between clk and whatever it drives, beside the tree's root buffer
proc add_root_buffer {cell} {
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set load_pins {}
  set root ""
  foreach iterm [$clk_net getITerms] {
    lappend load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$root eq "" && [is_clock_repeater [$iterm getInst]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "no tree root buffer on clk"
  }
  lassign [$root getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set name clkbuf_root_[llength [root_buffers]]
  insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name clknet_root_[llength [root_buffers]]
  # The tool makes the name unique, so the buffer is found as the port's one load.
  set loads [$clk_net getITerms]
  if {[llength $loads] != 1} {
    error "clk drives [llength $loads] pins after a root buffer went in"
  }
  set inst [[lindex $loads 0] getInst]
  [[$inst findITerm X] getNet] setSigType CLOCK
}

# The buffers between clk and the tree's root that cts.tcl put in, from the port on
proc root_buffers {} {
  set buffers {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clkbuf_root_* [$inst getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm X] getNet]
  }
  return $buffers
}

# Each root buffer in turn takes the size that brings the means nearest the
# targets, for as long as a change brings them nearer. $refresh brings the
# parasitics up to date after a change.
proc size_root_buffers {targets refresh} {
  set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  eval $refresh
  set means [clock_tree_means]
  set error [tree_error $means $targets]
  for {set pass 0} {$pass < 2} {incr pass} {
    set changed 0
    foreach inst [root_buffers] {
      set kept [[$inst getMaster] getName]
      set best_cell $kept
      foreach cell $cells {
        if {$cell eq $kept} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $cell]
        eval $refresh
        set trial [clock_tree_means]
        set trial_error [tree_error $trial $targets]
        if {$trial_error < $error} {
          set best_cell $cell
          set error $trial_error
          set means $trial
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_cell]
      if {$best_cell ne $kept} {
        set changed 1
        puts "tree: [$inst getName] $kept to $best_cell, clock-tree mean [format_means $means]"
      }
    }
    if {!$changed} {
      break
    }
  }
  eval $refresh
  return $means
}
