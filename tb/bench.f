tb/rxbf_tb_pkg.sv
tb/rxbf_tb.sv
