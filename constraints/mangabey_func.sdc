# core clock
create_clock -name clk -period 8.51 [get_ports clk]

# event input clock
create_clock -name evt_in_clk -period 10.0 [get_ports evt_in_clk]

# ring and sensor clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# The board ties test_mode and scan_en low in operation, so scan and the test clock muxes are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# forwarded output clock
# The divide-by-2 register toggles on the falling edge of clk, so the divided clock rises at the first falling edge.
# It is created on the kept buffer after the register because the tree builder fails on a clock defined at a register output.
set divider_buffer [get_pins -of_objects [get_cells -hierarchical *u_evt_out_clk_buf] -filter "direction == output"]
create_generated_clock -name evt_out_clk_divided -source [get_ports clk] -edges {2 4 6} $divider_buffer
create_generated_clock -name evt_out_clk -source $divider_buffer -master_clock evt_out_clk_divided -divide_by 1 [get_ports evt_out_clk]

# margins
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The sensor supply pads have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {evt_out_clk evt_out_data[*] evt_out_frame evt_in_busy}]
set_load 5.0 [get_ports {ring_out alert}]

# event input
set event_inputs [get_ports {evt_in_data[*] evt_in_frame}]
set_input_delay -clock evt_in_clk -max 4.5 $event_inputs
set_input_delay -clock evt_in_clk -min 1.0 $event_inputs
set_output_delay -clock evt_in_clk -max 3.0 [get_ports evt_in_busy]
set_output_delay -clock evt_in_clk -min -1.0 [get_ports evt_in_busy]

# record output
set record_outputs [get_ports {evt_out_data[*] evt_out_frame}]
set_output_delay -clock evt_out_clk -max 7.5 $record_outputs
set_output_delay -clock evt_out_clk -min -1.0 $record_outputs

# The output registers load only on the clk edge in the high phase of evt_out_clk, and the testbench asserts it.
# Moving the launch one clk cycle earlier gives the 12.77 ns setup and -4.26 ns hold relation of that edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $record_outputs
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $record_outputs

# ring
set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_in ring_update}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_update}]
set_output_delay -clock ring_clk -max 50.0 [get_ports {ring_out alert}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out alert}]

# chip reset
# rst_n is asserted asynchronously and released through a reset_sync in each domain, so it is bounded instead of timed.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings between clk and evt_in_clk
# FIFO pointers cross in Gray code through sync_2ff both ways. The read pointer moves one count per pop, so one of its
# bits changes per step. The write pointer is published a whole frame (17 words) at a time, so up to three of its bits
# change together, and for one clk cycle the synchronized write pointer can decode to a value that was never published.
# That is safe because fifo_rd_valid compares the pointers for inequality only, the loader pops at most one word a
# cycle, and every word below the published pointer is written before it is published, so a pop never takes a word at
# or beyond the published pointer; the assertion read_below_published in event_fifo checks this in the core and event
# input unit benches. The bound of one clk period makes every changed bit arrive within one clk period of its launch,
# so the synchronized pointers settle at the second clk edge after a change.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks evt_in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks evt_in_clk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks evt_in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks evt_in_clk]

# crossings between ring_clk and clk
# Table commands cross as a toggle through sync_2ff with the command held in ring registers, and the answer returns the same way.
# STEPS is static because the engine takes it only while in reset, and ENGINE_RESET enters the reset_sync of clk.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# held data behind a synchronized pointer or toggle
# FIFO words are read, and the held table command is used, at least two clk cycles after the synchronized
# pointer or toggle that qualifies them, so these paths get two clk periods.
set_max_delay 17.02 -ignore_clock_latency -from [get_cells {u_core.u_event_fifo.storage*}] -to [get_clocks clk]
set_max_delay 17.02 -ignore_clock_latency -from [get_cells {u_core.table_addr* u_core.table_wdata* u_core.table_write*}] -to [get_clocks clk]

# crossings between ring_clk and evt_in_clk
# STATUS.LENGTH_ERROR and STATUS.OVERRUN cross as levels through sync_2ff, and ENGINE_RESET enters the reset_sync of evt_in_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks evt_in_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks evt_in_clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks evt_in_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks evt_in_clk]
