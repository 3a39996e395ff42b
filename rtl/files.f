rtl/bis_pkg.sv
rtl/bis_clock_gate.sv
rtl/bis_revision.sv
rtl/bis_entry_count.sv
rtl/bis_sync.sv
rtl/bis_reset_sync.sv
rtl/bis_sram_dir.sv
rtl/bis_sram_queue.sv
rtl/bis_ring_node.sv
rtl/bis_config.sv
rtl/bis_ingress.sv
rtl/bis_release_walker.sv
rtl/bis_issue.sv
rtl/bis_tracker.sv
rtl/bis_way_slice.sv
rtl/bis_decide.sv
rtl/bis_dir_write.sv
rtl/bis_snoop_queue.sv
rtl/bis_replay_queue.sv
rtl/bis_ack_ingress.sv
rtl/bis_response.sv
rtl/bis.sv
