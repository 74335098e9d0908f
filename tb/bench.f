tb/cseq_tb_pkg.sv
tb/cseq_ref_model.sv
tb/tb_host.sv
tb/tb_core_die.sv
tb/tb_axi_master.sv
tb/cseq_tb.sv
