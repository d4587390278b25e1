# Swellfish-STE scan shift constraints (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built, so that re-sourcing this file
# after the tree times the real arrivals.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en at 1, since this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the
# cells that have slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ports of clk, every edge
set clk_edge [at_mean_arrival clk]
set ring_ports [get_ports {ring_in_valid ring_in* ring_out_valid ring_out* scan_in[16] scan_out[16]}]
set clk_inputs [get_ports -filter "direction == input" {ch_* ins_* vd_* rec_* scan_en scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {ch_* ins_* vd_* rec_* scan_out*}]
set clk_inputs [delete_from_list $clk_inputs $ring_ports]
set clk_outputs [delete_from_list $clk_outputs $ring_ports]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# ports of ring_clk, south
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in* scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out* scan_out[16]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# The reset pins are asynchronous and reach only two-flop synchronizers.
# Bound the wire and buffers from each pin to its first stages to half the
# functional clk period, and leave out hold, which has no meaning there.
set_max_delay 588 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk stay asynchronous while shifting. Each chain keeps to one
# clock, so only the functional crossings remain. They end on synchronizers or
# on registers enabled by a synchronized request or acknowledge, so only the
# data path is bounded, to one functional clk period, and hold is left out.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
