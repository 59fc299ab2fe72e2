tb/qae_tb_pkg.sv
tb/qae_tb.sv
