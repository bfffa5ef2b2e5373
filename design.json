{"top": "kingsnake_hbe",
 "files": ["rtl/hbe_clock_gate.sv",
           "rtl/hbe_sram_clock_gate.sv",
           "rtl/hbe_sram_256x256.sv",
           "rtl/hbe_sram_256x32.sv",
           "rtl/hbe_port_arbiter.sv",
           "rtl/hbe_lane_port.sv",
           "rtl/hbe_config.sv",
           "rtl/hbe_sequencer_position.sv",
           "rtl/hbe_sequencer.sv",
           "rtl/hbe_gradient.sv",
           "rtl/hbe_row_store_reader.sv",
           "rtl/hbe_row_store.sv",
           "rtl/hbe_detector_reader.sv",
           "rtl/hbe_halo_detector.sv",
           "rtl/hbe_smoother_coefficient.sv",
           "rtl/hbe_blend_step.sv",
           "rtl/hbe_horizontal_pass.sv",
           "rtl/hbe_vertical_pass.sv",
           "rtl/hbe_smoother_code_reader.sv",
           "rtl/hbe_iteration_forward.sv",
           "rtl/hbe_iteration.sv",
           "rtl/hbe_smoother.sv",
           "rtl/hbe_normalizer.sv",
           "rtl/hbe_result_port.sv",
           "rtl/kingsnake_hbe.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": {"top": "kingsnake_hbe_tb", "files": ["model/hbe_model.sv", "tb/kingsnake_hbe_tb.sv"], "inc": [], "data": [],
           "seconds": 40, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload", "+test=narrow", "+test=gaps", "+test=config", "+test=errors",
                        "+test=reset +verilator+rand+reset+2", "+test=edges", "+test=drain_start", "+test=phases",
                        "+test=mixed +seed=1", "+test=mixed +seed=2",
                        "+test=narrow +verilator+rand+reset+0"]},
 "spec": "doc/interface.rst", "model": "model/hbe_model.sv",
 "macros": ["fakeram7_256x256", "fakeram7_256x32"], "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/kingsnake_hbe_1250mhz_flow.sdc"]},
 "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
