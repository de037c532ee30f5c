rtl/prach_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tb/prach_tb_ahb_master.sv
tb/prach_tb_report_sink.sv
tb/prach_reset_source.sv
tb/prach_reset_tb.sv
checks/status_checks.sv
