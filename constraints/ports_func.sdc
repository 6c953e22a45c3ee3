# CLOCK ARRIVAL AT THE PORT REGISTERS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# WEST: INPUT STREAM
set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 380 $stream_in_inputs
set_input_delay {*}$core_outside -min 0 $stream_in_inputs
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# WEST: ENTROPY
set entropy_inputs [get_ports {ent_data[*] ent_valid}]
set_input_delay {*}$core_outside -max 510 $entropy_inputs
set_input_delay {*}$core_outside -min 0 $entropy_inputs
set_output_delay {*}$core_outside -max 430 [get_ports ent_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ent_ready]

# EAST: OUTPUT STREAM AND INTERRUPT
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid irq}]
set_input_delay {*}$core_outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 470 $stream_out_outputs
set_output_delay {*}$core_outside -min 0 $stream_out_outputs

# NORTH: AXI4-LITE
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$ctrl_outside -max 850 $control_inputs
set_input_delay {*}$ctrl_outside -min 0 $control_inputs
set_output_delay {*}$ctrl_outside -max 850 $control_outputs
set_output_delay {*}$ctrl_outside -min 0 $control_outputs

# SOUTH: CONTROL CLOCK PHASE
# The phase comes from a register of the chip's clock divider on the same
# core tree. It gets half a core period, as the east outputs do, and its
# hold needs no more than the clock it shares with that register.
set_input_delay {*}$core_outside -max 470 [get_ports clk_ctrl_phase]
set_input_delay {*}$core_outside -min 0 [get_ports clk_ctrl_phase]

# SOUTH: SCAN
# The chain heads see scan_in in functional mode too, but every scan enable is
# held off there, so nothing captures it. The ports keep a delay for the port
# rules, and their paths are timed in shift mode only.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 470 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_false_path -from $scan_inputs

# SOUTH: RESETS
# The chip's reset controller drives both resets from clk_core registers, so
# they get the same budget as the phase input.
set reset_inputs [get_ports {rst_core_n rst_ctrl_n}]
set_input_delay {*}$core_outside -max 470 $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs

# Each reset also enters the first stage of its synchronizer, which tolerates
# any arrival. A full core period without clock latency keeps that wire from
# the south edge short, and hold is left to the synchronizer.
set first_stages [get_pins {u_clocks.u_core_reset_sync.stage1_q*/D u_clocks.u_ctrl_reset_sync.stage1_q*/D}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs -to $first_stages
set_false_path -hold -from $reset_inputs -to $first_stages
