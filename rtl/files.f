rtl/yuv_sampler_pkg.sv
rtl/clock_gate.sv
rtl/bank_sram.sv
rtl/staging_buffer.sv
rtl/reg_block.sv
rtl/probe_queue.sv
rtl/assembly_sequencer.sv
rtl/fill_writer.sv
rtl/lane_rotator.sv
rtl/row_filter.sv
rtl/plane_accumulator.sv
rtl/normalizer.sv
rtl/output_queue.sv
rtl/yuv_sampler.sv
