--blackboxed-module clock_mux
--blackboxed-module clock_gate
--blackboxed-module reset_ctrl
--blackboxed-module wave_pipe
--blackboxed-module port_front
--blackboxed-module ingress_writer
--blackboxed-module bank_ram
--blackboxed-module written_map
--blackboxed-module firing_table
--blackboxed-module commit_sched
--blackboxed-module squeeze
--blackboxed-module point_lane
--blackboxed-module packer
