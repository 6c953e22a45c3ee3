rtl/slh_pkg.sv
rtl/slh_sync.sv
rtl/slh_clock_gate.sv
rtl/slh_sram_256x64.sv
rtl/slh_clocks.sv
rtl/slh_regs.sv
rtl/slh_stream_queue.sv
rtl/slh_stream_in.sv
rtl/slh_stream_out.sv
tb/models/fakeram_256x64.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/AND2x2_ASAP7_75t_L.v
tb/models/AND3x1_ASAP7_75t_L.v
tb/models/BUFx4f_ASAP7_75t_L.v
tests/unit/periph/tb_periph.sv
