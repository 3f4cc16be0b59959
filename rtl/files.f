rtl/rtu_pkg.sv
rtl/rtu_clock_gate.sv
rtl/rtu_sram_256x64.sv
rtl/rtu_sram_64x256.sv
rtl/rtu_fifo.sv
rtl/rtu_round_robin.sv
rtl/rtu_fadd.sv
rtl/rtu_fmul.sv
rtl/rtu_fcmp.sv
rtl/rtu_recip.sv
rtl/rtu_reset.sv
rtl/rtu_intake.sv
rtl/rtu_setup.sv
rtl/rtu_ray_store.sv
rtl/rtu_sched.sv
rtl/rtu_leaf_out.sv
rtl/rtu_hit_in.sv
rtl/rtu_result.sv
rtl/rtu_park_queue.sv
rtl/rtu_context_store.sv
rtl/rtu_lane.sv
rtl/rtu_xbar.sv
rtl/rtu_node_bank.sv
rtl/rtu_stack.sv
rtl/rtu.sv
