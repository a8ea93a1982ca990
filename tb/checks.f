tb/tb_check_pkg.sv
tb/check_cluster_ports.sv
tb/check_root_gate.sv
tb/check_end_marker.sv
tb/check_center_ring.sv
tb/check_update_fifo.sv
tb/check_scatter_port.sv
tb/tb_bind.sv
