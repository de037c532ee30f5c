rtl/prach_pkg.sv
-y rtl
-y tb/models
+libext+.sv
tb/prach_tb_ahb_master.sv
tb/prach_tb_fft_source.sv
tb/prach_tb_report_sink.sv
tb/prach_stream_tb.sv
