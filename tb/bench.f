rtl/lib/fc_pkg.sv
-y rtl/spine
-y rtl/tile
-y rtl/lib
-y tb/macros
+libext+.sv+.v
tb/tb_cluster.sv
