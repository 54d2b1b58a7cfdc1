rtl/rxbf_reset_sync.sv
rtl/rxbf_clock_gate.sv
rtl/rxbf_history.sv
rtl/rxbf_env_magnitude.sv
rtl/rxbf_envelope.sv
rtl/rxbf_regs.sv
rtl/rxbf_status.sv
rtl/rxbf_bank.sv
rtl/rxbf_pair_bank.sv
rtl/rxbf_table.sv
rtl/rxbf_capture.sv
rtl/rxbf_frame.sv
rtl/rxbf_table_ctrl.sv
rtl/rxbf_lane.sv
rtl/rxbf_quad.sv
rtl/rxbf_tree.sv
rtl/rxbf_cascade.sv
rtl/rxbf.sv
