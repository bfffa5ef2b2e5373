rtl/hbe_clock_gate.sv
rtl/hbe_sram_clock_gate.sv
rtl/hbe_sram_256x256.sv
rtl/hbe_sram_64x256.sv
rtl/hbe_sram_256x32.sv
rtl/hbe_port_arbiter.sv
rtl/hbe_lane_port.sv
rtl/hbe_config.sv
rtl/hbe_sequencer_position.sv
rtl/hbe_sequencer.sv
rtl/hbe_gradient.sv
rtl/hbe_row_store_reader.sv
rtl/hbe_row_store.sv
rtl/hbe_detector_reader.sv
rtl/hbe_halo_detector.sv
rtl/hbe_smoother_coefficient.sv
rtl/hbe_blend_step.sv
rtl/hbe_horizontal_pass.sv
rtl/hbe_vertical_pass.sv
rtl/hbe_smoother_code_reader.sv
rtl/hbe_iteration_forward.sv
rtl/hbe_iteration.sv
rtl/hbe_smoother.sv
rtl/hbe_normalizer.sv
rtl/hbe_result_port.sv
rtl/kingsnake_hbe.sv
