# units are ps and fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# cfg_clk
# cfg_clk comes from the chip clock controller, synchronous to core_clk with rising edges aligned,
# so the two clocks are timed together and crossings are single-cycle paths of 1 ns
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# scan shift is off in functional mode, so the scan paths and the chip enables gated by scan_en are not timed here
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM Liberty is typical only, so its own delays get a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# op port
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_outside -max 400 $op_inputs
set_input_delay {*}$core_outside -min 0 $op_inputs
set_output_delay {*}$core_outside -max 400 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0 [get_ports op_ready]

# sample stream
set smp_inputs [get_ports {smp_tvalid smp_tdata[*]}]
set_input_delay {*}$core_outside -max 500 $smp_inputs
set_input_delay {*}$core_outside -min 0 $smp_inputs
set_output_delay {*}$core_outside -max 500 [get_ports smp_tready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_tready]

# symbol stream
set sym_outputs [get_ports {sym_tvalid sym_tdata[*] sym_tlast sym_tid[*]}]
set_input_delay {*}$core_outside -max 450 [get_ports sym_tready]
set_input_delay {*}$core_outside -min 0 [get_ports sym_tready]
set_output_delay {*}$core_outside -max 450 $sym_outputs
set_output_delay {*}$core_outside -min 0 $sym_outputs

# core reset
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# scan, chains 0 to 14 on core_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# axi4-lite
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$cfg_outside -max 900 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 900 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# configuration reset
set_input_delay {*}$cfg_outside -max 800 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# scan, chain 15 on cfg_clk
set_input_delay {*}$cfg_outside -max 800 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]
