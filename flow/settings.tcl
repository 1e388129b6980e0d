# Flow settings for lra

# Floorplan
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set target_utilization 0.46
set aspect_ratio 1.4
# Taps take about 1.64% of the free core area.
set tap_share 0.0164
set core_margin 12.0
set west_strip 180.0
set macro_gap 60.0
set min_east_strip 100.0
set outer_margin 200.0
set macro_halo 8.0
# Global routing tile (15 met2 pitches), to which macro edges are aligned
set route_tile 6.9
# Banks in each macro row, rows from south to north and banks from west to east, and each row's orientation.
# R0 puts din0 on the south face and dout1 on the north face; MX swaps them.
set macro_rows {{6 7 8 9} {3 4 5} {0 1 2}}
set macro_row_orients {R0 MX R0}
# Farthest a lane read register may lie from its dout1 pin, centre to centre, for the half-cycle read (um)
set read_register_reach 60.0
# Farthest a port register may lie from its pin, within the port budgets' 100 um of wire (um)
set port_register_reach 100.0

# Pins
set signal_layers {met1 met4}
set side_pin_layer met3
set south_pin_layer met2
set pin_length 2.0
set scan_chains 10

# Power grid
set rail_width 0.48
set strap_width 1.6
# Each net needs a met4 strap in every gap between macros, whose rows are 39 um wide inside the halos.
set met4_pitch 33.12
set met5_pitch 28.0

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.40
# Registers of the ports and the SRAM read registers are placed this far inside the core edge or the halo
# before global placement.
set anchor_offset 1.0
# Largest share of the sites that global placement may fill east of the middle macro row, in percent
set spread_density 60.0
# and in the gaps between the middle row's macros
set gap_density 30.0
# Place without timing, because repair inside timing-driven placement stalled for over 15 minutes at 50,000 cells.
set place_timing_driven 1
# Spread cells where the placer's route estimate is crowded, since the lanes' outputs and the framer's inputs
# packed one cluster east of the middle macro row that detailed routing could not clear (record "Third routing pass").
set place_routability_driven 1
set max_fanout 40

# Repair
set setup_margin 0.0
set hold_margin 0.02
# Slew and capacitance are repaired a third under the limits (1.0 ns against 1.5 ns), because routed wires ran
# longer than either estimate and left 3,830 pins over 1.5 ns on route-4.
set slew_margin 33
set cap_margin 33
# Setup at global route keeps room for the detours and layers that extraction adds.
set groute_setup_margin 0.3
set max_buffer_percent 20
set max_utilization 70

# Cells that repair never uses
set repair_dont_use {*__probe_p_* *__probec_p_* *__lpflow_* *__edfxtp_* *__sedfxtp_* *__mux4_*}

# Scan chains
# Chains are ordered in bands of rows this tall, so that a link stays short without running far in x.
set scan_band 20.0
set chain_end_avoid rst_n_meta_reg

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_width 0.6
set trunk_spacing 0.6

# Routing
# met2 keeps more room than the usual 0.35, because the SRAM pin tiles leave it little vertical capacity.
set route_adjustments {met1 0.45 met2 0.2 met3 0.1 met4 0.05}
set antenna_diode sky130_fd_sc_hd__diode_2
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# The detailed router runs alone, so it gets 12 of the 15 cores; a run repeats only at the same count.
set route_threads 12
