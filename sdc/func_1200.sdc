# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name axi_clk -period 1666 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Chip integration allows the two clock ports 20 ps of skew, so every path between the clocks carries
# 20 ps more on setup and hold. An inter-clock value replaces the clock's own, hence 48 and 30.
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 48 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 30 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# scan_en is 0 in functional mode. A flow run sets scan_en_free to 1 to leave it unconstrained, so that
# shift paths are repaired for hold in the same session.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: scan_en changes while the clocks are stopped between shift and capture, so it has no
  # setup requirement at the functional period. Timed here, it drew 1.1 ns of buffers across all flops.
  # Every flow stage repairs and reports with scan_en free under this one exception, so the scan-input
  # paths get hold repair at the functional period too.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports {req_ready res_valid res_data[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# sample request and result
set_input_delay {*}$core_outside -max 330 [get_ports {req_valid req_data[*] res_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*] res_ready}]
set_output_delay {*}$core_outside -max 330 [get_ports {req_ready res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready res_valid res_data[*]}]

# memory request and fill
set_input_delay {*}$core_outside -max 470 [get_ports {mem_ready fill_valid fill_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {mem_ready fill_valid fill_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {mem_valid mem_data[*] fill_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {mem_valid mem_data[*] fill_ready}]

# AXI4-Lite
set axil_inputs [get_ports {axi_rst_n axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*]
                            axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                             axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axi_outside -max 1000 $axil_inputs
set_input_delay {*}$axi_outside -min 0 $axil_inputs
set_output_delay {*}$axi_outside -max 1000 $axil_outputs
set_output_delay {*}$axi_outside -min 0 $axil_outputs

# core reset and scan
set_input_delay {*}$core_outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# DESIGN RULES
set_max_transition 130 [current_design]
set_max_transition 100 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delay arcs carry 10% at every corner.
# -cell_delay leaves their setup and hold checks at the view's 50 ps.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
