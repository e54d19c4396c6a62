# Bank partition constraints

# Clock margins
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, because each has one timing view for every corner
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Load the outputs
set_load 4 [all_outputs]

# Drive the inputs, except in the timing views, whose writer would count the driver into every arc
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Reset and scan
set control_inputs [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$core_outside -max 500 $control_inputs
set_input_delay {*}$core_outside -min 30 $control_inputs
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 30 [get_ports scan_out*]

# Client requests and responses
set client_inputs [get_ports {req_valid req_port* req_id* req_write req_addr* req_data* req_mask* rsp_ready}]
set client_outputs [get_ports {req_ready rsp_valid rsp_port* rsp_id* rsp_write rsp_data*}]
set_input_delay {*}$core_outside -max 500 $client_inputs
set_input_delay {*}$core_outside -min 30 $client_inputs
set_output_delay {*}$core_outside -max 500 $client_outputs
set_output_delay {*}$core_outside -min 30 $client_outputs

# Fills, probes and buffer data
set home_inputs [get_ports {home_valid home_probe home_txn* home_sector* home_state* home_mask* home_data* home_prb_* home_slot_* rsp_buf_ready rsp_prb_ready}]
set home_outputs [get_ports {home_ready rsp_buf_valid rsp_buf_wb rsp_buf_index* rsp_buf_mask* rsp_buf_data* rsp_prb_valid rsp_prb_id* rsp_prb_state* rsp_prb_data*}]
set_input_delay {*}$core_outside -max 500 $home_inputs
set_input_delay {*}$core_outside -min 30 $home_inputs
set_output_delay {*}$core_outside -max 500 $home_outputs
set_output_delay {*}$core_outside -min 30 $home_outputs

# Memory requests
set memory_outputs [get_ports {mreq_valid mreq_opcode* mreq_addr* mreq_sector* mreq_buf* mreq_txn*}]
set_input_delay {*}$core_outside -max 500 [get_ports mreq_ready]
set_input_delay {*}$core_outside -min 30 [get_ports mreq_ready]
set_output_delay {*}$core_outside -max 500 $memory_outputs
set_output_delay {*}$core_outside -min 30 $memory_outputs
