tb/tb_check_pkg.sv
tb/check_cluster_ports.sv
tb/check_root_gate.sv
tb/check_end_marker.sv
tb/tb_bind.sv
