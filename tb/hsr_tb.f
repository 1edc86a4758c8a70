rtl/macros/fakeregfile_64x64.sv
rtl/hsr_sram_64x64.sv
rtl/hsr_clock_gate.sv
rtl/hsr_reset.sv
rtl/hsr_skid.sv
rtl/hsr_ingress.sv
rtl/hsr_receive.sv
rtl/hsr_south_pair.sv
rtl/hsr_egress.sv
rtl/hsr_regs.sv
rtl/hsr_axi_slave.sv
rtl/hsr_l1_pipe.sv
rtl/hsr_spine.sv
rtl/hsr_bank_queue.sv
rtl/hsr_bank_dir.sv
rtl/hsr_bank_ages.sv
rtl/hsr_bank_pages.sv
rtl/hsr_bank_pool.sv
rtl/hsr_bank_walker.sv
rtl/hsr_bank_pipe.sv
rtl/hsr_bank.sv
rtl/hsr_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/ICGx8DC_ASAP7_75t_R.sv
tb/hsr_macro_clock_check.sv
tb/hsr_ref_model.sv
tb/hsr_tb.sv
