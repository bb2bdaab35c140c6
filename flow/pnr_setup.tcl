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
