// KIT GATE CELLS
// Every gate cell of the kit is bound, so that a gate resized by the repair stays watched.
bind ICGx1_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx2_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx2p67DC_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx3_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx4DC_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx4_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx5_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx5p33DC_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx6p67DC_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
bind ICGx8DC_ASAP7_75t_R gate_latch_watch u_latch_watch (.clk(CLK), .latch(int_fwire_IQ));
