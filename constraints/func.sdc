create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name clk_fe -period 10.0 [get_ports clk_fe]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode holds test pins low
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# samples
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 4.0 [get_ports fe_*]
set_input_delay {*}$fe_clock -min 0.0 [get_ports fe_*]

# decisions
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 3.2 [get_ports dec_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports dec_*]

# apb
set apb_clock [at_mean_arrival clk_apb]
set_input_delay {*}$apb_clock -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chains 0 to 5 on clk_core, 6 on clk_fe, 7 on clk_apb
set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_clock -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$fe_clock -max 2.0 [get_ports {scan_in[6]}]
set_input_delay {*}$fe_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$fe_clock -max 2.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fe_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$apb_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
set reset_ports [get_ports {rst_core_n rst_fe_n rst_apb_n}]
# register clear pins only: antenna diodes that routing puts on a reset net would be endpoints of a
# -from exception, and its coverage would change with the layout
set reset_pins [all_registers -async_pins]
# asynchronous reset inputs: each reaches only the clear pins of its reset synchronizers, which release it a clock later
set_max_delay 3.0 -ignore_clock_latency -from $reset_ports -to $reset_pins
# asynchronous reset inputs have no hold relation to any clock
set_false_path -hold -from $reset_ports -to $reset_pins

# synchronizers
# the data pins only, so the scan path into a first stage keeps its hold check
set sync_stages [get_pins {*.sync_first*/D}]
# Gray write pointers and status requests leave clk_fe into two-stage synchronizers, bounded to the core period so a Gray code moves one bit per capture
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_fe] -to $sync_stages
# a synchronizer's first stage may go metastable and settles before the second samples it, so hold does not apply
set_false_path -hold -from [get_clocks clk_fe] -to $sync_stages
# Gray read pointers, core ready and handshake acknowledges leave clk_core into two-stage synchronizers, bounded to the core period
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_stages
# a synchronizer's first stage may go metastable and settles before the second samples it, so hold does not apply
set_false_path -hold -from [get_clocks clk_core] -to $sync_stages
# handshake requests and acknowledges leave clk_apb into two-stage synchronizers, bounded to the core period
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_apb] -to $sync_stages
# a synchronizer's first stage may go metastable and settles before the second samples it, so hold does not apply
set_false_path -hold -from [get_clocks clk_apb] -to $sync_stages

# configuration and window requests into clk_core
set core_capture [get_cells {u_regs.cfg_* u_regs.win_req$* u_regs.win_write$* u_regs.win_channel$* u_regs.win_target* u_regs.win_slot* u_regs.win_wdata_i[* u_regs.win_wdata_q[* u_regs.response_* u_regs.access_ack$*}]
# configuration and window words are held in clk_apb until the request toggle has passed two core stages, bounded to the core period
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_apb] -to $core_capture
# held words are loaded only after their request is synchronized, so hold does not apply
set_false_path -hold -from [get_clocks clk_apb] -to $core_capture

# core registers and window data into clk_apb
set apb_core_capture [get_cells {u_regs.win_rdata_* apb_prdata*}]
# core-domain read data is held until the acknowledge toggle has passed two clk_apb stages, bounded to the core period
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to $apb_core_capture
# held read data is loaded only after the acknowledge is synchronized, so hold does not apply
set_false_path -hold -from [get_clocks clk_core] -to $apb_core_capture

# front-end status into clk_apb
set apb_status_capture [get_cells {u_regs.overflow_reg* u_regs.drops0_reg* u_regs.drops1_reg*}]
# status snapshots are held in clk_fe until their request toggle has passed two clk_apb stages, bounded to the front-end period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fe] -to $apb_status_capture
# snapshots are loaded only after the request is synchronized, so hold does not apply
set_false_path -hold -from [get_clocks clk_fe] -to $apb_status_capture

# overflow clear into clk_fe
set fe_clear_capture [get_cells {u_eb*.overflow_clear*}]
# the clear mask is held in clk_apb until its request toggle has passed two clk_fe stages, bounded to the front-end period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_apb] -to $fe_clear_capture
# the mask is loaded only after the request is synchronized, so hold does not apply
set_false_path -hold -from [get_clocks clk_apb] -to $fe_clear_capture
