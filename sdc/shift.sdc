# CLOCKS
# Both clocks shift at 100 MHz from one origin.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Chip integration allows the two clock ports 20 ps of skew, so every path between the clocks carries
# 20 ps more on setup and hold. An inter-clock value replaces the clock's own, hence 48 and 25.
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 48 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 25 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 25 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# scan_en is 1 while the chains shift. A flow run sets scan_en_free to 1 to leave it unconstrained.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set axil_inputs [get_ports {axi_rst_n axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*]
                            axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                             axil_rdata[*] axil_rresp[*]}]
set core_inputs [get_ports {rst_n scan_en scan_in[*] req_valid req_data[*] res_ready mem_ready fill_valid
                            fill_data[*]}]
set core_outputs [get_ports {scan_out[*] req_ready res_valid res_data[*] mem_valid mem_data[*] fill_ready}]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axi_outside -max 3000 $axil_inputs
set_input_delay {*}$axi_outside -min 0 $axil_inputs
set_output_delay {*}$axi_outside -max 3000 $axil_outputs
set_output_delay {*}$axi_outside -min 0 $axil_outputs

# DESIGN RULES
set_max_transition 180 [current_design]
set_max_transition 100 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delay arcs carry 10% at every corner.
# -cell_delay leaves their setup and hold checks at the view's 50 ps.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
