# Slice top constraints

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the buffer macros by 10%, because they have one timing view for every corner
set macro_cells [get_lib_cells */fakeregfile_128x64]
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
set fabric_outside [at_mean_arrival fabric_clk]

# Upstream ports
set upstream_inputs [get_ports {up*_req_valid up*_req_addr* up*_req_opcode* up*_req_id* up*_req_data* up*_req_mask* up*_rsp_ready}]
set upstream_outputs [get_ports {up*_req_ready up*_rsp_valid up*_rsp_opcode* up*_rsp_id* up*_rsp_data*}]
set_input_delay {*}$core_outside -max 640 $upstream_inputs
set_input_delay {*}$core_outside -min 0 $upstream_inputs
set_output_delay {*}$core_outside -max 640 $upstream_outputs
set_output_delay {*}$core_outside -min 0 $upstream_outputs

# Memory-side port
set memory_inputs [get_ports {mem_req_credit mem_wb_credit mem_prs_credit mem_fill_valid mem_fill_entry* mem_fill_sector* mem_fill_state* mem_fill_has_data mem_fill_data* mem_prb_valid mem_prb_inval mem_prb_addr* mem_prb_sectors* mem_prb_id*}]
set memory_outputs [get_ports {mem_active mem_req_valid mem_req_opcode* mem_req_addr* mem_req_sector* mem_req_buf* mem_wb_valid mem_wb_slot* mem_wb_data* mem_fill_credit mem_prb_credit mem_prs_valid mem_prs_id* mem_prs_state* mem_prs_data* mem_prs_slot*}]
set_input_delay {*}$core_outside -max 470 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 470 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# AHB-Lite port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, the last chain on the fabric clock and the others on the core clock
set fabric_chain 95
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max $scan_delay [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max $scan_delay [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# Asynchronous resets
# Both resets are asserted at any time and released through the reset synchronizers, so they have no
# port budget. Bound them to one core period instead, and leave removal to the synchronizers.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Status path synchronizers
# The first stages sample the other clock's signal at any time. Bound the wire to one core period,
# so that the settling time stays with the synchronizer, and drop hold, which has no meaning here.
set core_synchronizers [get_cells {u_status_sync.u_request_sync.stage1* u_status_sync.u_enable_sync.stage1*}]
set fabric_synchronizers [get_cells {u_status_sync.u_acknowledge_sync.stage1* u_status_sync.u_active_sync.stage1*}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks fabric_clk] -to $core_synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $fabric_synchronizers

# Status path data
# The clear mask and the holding register stand still while the handshake that qualifies them
# crosses through the synchronizers above, so bound them like the synchronizers and drop hold.
set clear_masks [get_cells {u_status_sync.clear_mask*}]
set holding_registers [get_cells {u_status_sync.holding*}]
set_max_delay 1176 -ignore_clock_latency -from $clear_masks -to [get_clocks core_clk]
set_false_path -hold -from $clear_masks -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from $holding_registers -to [get_clocks fabric_clk]
set_false_path -hold -from $holding_registers -to [get_clocks fabric_clk]
