# RTL common to both kits, leaves first; the kit's list (files_ihp.f or files_sky130.f) follows
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/event_counter.sv
rtl/capture_fifo.sv
rtl/symbol_integrator.sv
rtl/descriptor_queue.sv
rtl/delay_line.sv
rtl/sign_line.sv
rtl/amplitude_tracker.sv
rtl/canceller.sv
rtl/code_nco.sv
rtl/code_register.sv
rtl/pn_generator.sv
rtl/epl_correlator.sv
rtl/power_discriminator.sv
rtl/loop_filter.sv
rtl/tracking_report.sv
rtl/chip_timing_loop.sv
rtl/acq_sequencer.sv
rtl/sample_broadcast.sv
rtl/correlator_lane.sv
rtl/lane_array.sv
rtl/accumulator_ctrl.sv
rtl/result_arbiter.sv
rtl/ring_node.sv
rtl/mbist_stage.sv
rtl/mbist_sequencer.sv
rtl/mbist_compare.sv
rtl/mbist_record.sv
rtl/mbist_control.sv
rtl/reg_bank.sv
rtl/meerkat_trr.sv
