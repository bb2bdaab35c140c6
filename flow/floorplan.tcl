# Floorplan: fixed outline, macro quad, rings and ports

source [file dirname [info script]]/pnr_setup.tcl

read_kit_views
read_verilog $::env(PNR_NETLIST)
link_design kaweah_rbn
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Outline
# The outline was fixed at RTL freeze from the synthesized area at 54% and
# 1.6:1 (doc/spec.rst, Floorplan). The margins keep the same ratio, so the
# die has it too: 5 rows (18.90 um) and 63 sites (30.24 um). The start
# utilization is still measured, without the buffers that ABC leaves.
set core_width 1881.12
set core_height 1175.58
set margin_y [expr {5 * $row_height}]
set margin_x [expr {63 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

remove_buffers
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, on every
# signal layer. The kit's track file misses that grid and slows routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ring_master RM_IHPSG13_1P_256x64_c2_bm_bist
set a_even [find_macro $buffer_master u_sram_a_even]
set a_odd [find_macro $buffer_master u_sram_a_odd]
set b_even [find_macro $buffer_master u_sram_b_even]
set b_odd [find_macro $buffer_master u_sram_b_odd]
set ring_a [find_macro $ring_master u_sram_ring_a]
set ring_b [find_macro $ring_master u_sram_ring_b]

set buffer_width [expr {[[$a_even getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$a_even getMaster] getHeight] / double($dbu)}]
set ring_width [expr {[[$ring_a getMaster] getWidth] / double($dbu)}]
set ring_height [expr {[[$ring_a getMaster] getHeight] / double($dbu)}]

# Keep-outs
# Rows are cut 40 um beside every macro, so the street between the columns
# carries only wires (the ring words), and 5 um along the pin edges, so the
# capture and address registers sit close to the pins. The street is 80 um
# wide because the ring macros' words need about 120 vertical tracks there,
# more than a 40 um street gives on Metal2 and Metal4.
set street 80.0
set halo_x [expr {$street / 2}]
set halo_y 5.0

# Vertical stack, south to north
# ring B, its pin channel, odd row, channel, even row, ring A's pin channel,
# ring A. The ring pin channels hold the ring's own registers, and the
# central channel takes what is left.
set ring_channel 50.0
set quad_width [expr {2 * $buffer_width + $street}]
set stack_fixed [expr {2 * $ring_height + 2 * $buffer_height + 2 * $ring_channel}]
set channel [expr {$core_height - $stack_fixed}]
set side_width [expr {$core_width - $quad_width}]
puts [format "floorplan: quad %.2f um wide leaves %.2f um beside it, central channel %.2f um" \
  $quad_width $side_width $channel]
if {$side_width < 2 * $halo_x || $channel < 4 * $halo_y + 10 * $row_height} {
  error "the macro arrangement does not fit a core of [format %.2f $core_width] x [format %.2f $core_height] um"
}

# The west strip takes the ingress, configuration and rebinner, the east side
# the lane and output registers, so the width left is shared evenly.
set quad_x0 [snap [expr {$core_x0 + $side_width / 2}] $site_width]
set quad_x1 [expr {$quad_x0 + $quad_width}]
set east_x0 [expr {$quad_x1 - $buffer_width}]

set ring_b_y0 [snap $core_y0 $row_height]
set odd_y0 [snap [expr {$ring_b_y0 + $ring_height + $ring_channel}] $row_height]
set channel_y0 [expr {$odd_y0 + $buffer_height}]
set even_y0 [snap [expr {$channel_y0 + $channel}] $row_height]
set channel_y1 $even_y0
set ring_a_y0 [snap_down [expr {$core_y1 - $ring_height}] $row_height]

# The rings sit over the street, so their pins at mid-width face it.
set ring_x0 [snap [expr {($quad_x0 + $quad_x1) / 2 - $ring_width / 2}] $site_width]

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The even row has its pins on its south edge (R0) and the odd row is
# mirrored (MX), so both face the central channel.
place_at $a_even $quad_x0 $even_y0 R0
place_at $b_even $east_x0 $even_y0 R0
place_at $a_odd $quad_x0 $odd_y0 MX
place_at $b_odd $east_x0 $odd_y0 MX
place_at $ring_a $ring_x0 $ring_a_y0 R0
place_at $ring_b $ring_x0 $ring_b_y0 MX
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Ports
# Inputs and the clock enter on the west edge and outputs leave on the east
# edge, both at the central channel's height. Status goes out on the north
# edge, west of ring A.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set sample_width [llength [get_ports bp_sample*]]
set west_pins [concat [bus scan_in 4] [bus vf_data 32] vf_valid vf_tag rst_n clk scan_en \
  [lrange [bus vf_data 64] 32 end] [lrange [bus scan_in 8] 4 end]]
set east_pins [concat [bus scan_out 4] [bus bp_sample [expr {$sample_width / 2}]] bp_valid bp_first \
  [lrange [bus bp_sample $sample_width] [expr {$sample_width / 2}] end] [lrange [bus scan_out 8] 4 end]]
set north_pins [concat [bus st_error 6] [bus st_ring_count 9]]

set port_y0 [expr {$channel_y0 + $channel / 4}]
set port_y1 [expr {$channel_y1 - $channel / 4}]
set_io_pin_constraint -pin_names $west_pins -region left:$port_y0-$port_y1 -group -order
set_io_pin_constraint -pin_names $east_pins -region right:$port_y0-$port_y1 -group -order
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$ring_x0 - 100}]-[expr {$ring_x0 - $halo_x}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# Check and save
set placed_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed_ports
  }
}
puts "floorplan: [llength [$block getBTerms]] ports, $placed_ports placed"

save_stage 1_floorplan.odb
