# Cheget-L1D functional mode, 1000 MHz grade (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 1000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays and checks carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Scan enable
# It is held low in functional operation. Shift is timed in its own mode at
# 100 MHz, with scan enable high.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set clk_ports [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]

# Core request and response, west edge
set request_inputs [get_ports {req_valid req_write req_addr[*] req_wdata[*] req_mask[*]}]
set response_outputs [get_ports {req_ready resp_valid resp_data[*] resp_replay}]
set_input_delay {*}$clk_ports -max 400 $request_inputs
set_input_delay {*}$clk_ports -min 0 $request_inputs
set_output_delay {*}$clk_ports -max 451 $response_outputs
set_output_delay {*}$clk_ports -min 0 $response_outputs

# L2 fill and eviction, north edge
set l2_inputs [get_ports {l2_rd_ready l2_fill_valid l2_fill_data[*] l2_fill_last l2_evict_ready}]
set l2_outputs [get_ports {l2_rd_valid l2_rd_addr[*] l2_fill_ready l2_evict_valid l2_evict_addr[*] l2_evict_data[*] l2_evict_last}]
set_input_delay {*}$clk_ports -max 544 $l2_inputs
set_input_delay {*}$clk_ports -min 0 $l2_inputs
set_output_delay {*}$clk_ports -max 544 $l2_outputs
set_output_delay {*}$clk_ports -min 0 $l2_outputs

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 4000 $apb_inputs
set_input_delay {*}$pclk_ports -min 0 $apb_inputs
set_output_delay {*}$pclk_ports -max 4000 $apb_outputs
set_output_delay {*}$pclk_ports -min 0 $apb_outputs

# Fault lines, south edge
set fault_outputs [get_ports {fault_corrected fault_uncorrected fault_lockstep}]
set_output_delay {*}$clk_ports -max 451 $fault_outputs
set_output_delay {*}$clk_ports -min 0 $fault_outputs

# Scan, south edge: chains 0 to 15 on clk, chain 16 on pclk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_ports -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_ports -min 0 $clk_scan_inputs
set_output_delay {*}$clk_ports -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_ports -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_ports -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_ports -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and presetn are asynchronous and meet only their reset synchronizers.
# Bound each to one period of the clock that releases it, and drop hold,
# because the synchronizer takes the metastable edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB bridge crossings
# clk and pclk are asynchronous. Their only paths are the request,
# acknowledge and clk reset levels into two-flop synchronizers, and the held
# address, data and answer words that those levels qualify. One core period
# bounds each path, so held bits settle long before a synchronized level
# samples them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
