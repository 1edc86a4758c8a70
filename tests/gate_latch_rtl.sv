// PROJECT GATE MODELS
bind ICGx1_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(enable_latch));
bind ICGx8DC_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(enable_latch));
