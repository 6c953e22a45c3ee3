# CLOCK ARRIVAL AT THE PORT REGISTERS
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]

# SOUTH: SCAN
set_input_delay {*}$tester -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$tester -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# SOUTH: RESETS AND PHASE
set south_inputs [get_ports {rst_core_n rst_ctrl_n clk_ctrl_phase}]
set_input_delay {*}$tester -max 2000 $south_inputs
set_input_delay {*}$tester -min 0 $south_inputs

# FUNCTIONAL PORTS
# The tester holds the functional ports still during shift, but they stay
# timed on the shift clock so that their registers keep a hold check.
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid ent_data[*] ent_valid
  m_axis_tready s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
  s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set functional_outputs [get_ports {s_axis_tready ent_ready m_axis_tdata[*] m_axis_tlast m_axis_tvalid irq
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*]
  s_axil_rvalid}]
set_input_delay {*}$tester -max 2000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 2000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs
