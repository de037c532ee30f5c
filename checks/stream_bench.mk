# STREAM BENCH ON THE NETLISTS
# Every run of the stream bench (stream errors and the recovery of step, interface, Spectrum ports) on a top
# netlist with the partitions' netlists beside it, in the four-state simulator. It takes the netlists that
# `make reset-bench-netlist` writes, so that both benches run on the same ones, and fails when they are
# missing. It is not among the own checks: run it after them.
STREAM_NETLIST_RUNS ?= all_stream1 all_stream2 all_stream3 port1_stream0 port1_stream1 port1_stream2 port1_stream3 \
  port0_stream1 port2_excess1 port1_lost ports23_lost ports03_lost ports013_excess3 port1_ahead2 port0_ahead0 \
  port3_behind2 all_lost_two all_short_two port1_two_ahead1 port1_two_ahead2 port1_two_ahead3
STREAM_BENCH := tb/prach_tb_ahb_master.sv tb/prach_tb_fft_source.sv tb/prach_tb_report_sink.sv tb/prach_stream_tb.sv
STREAM_NETLIST_DIR = $(CHECKS_DIR)/stream_bench/netlist
STREAM_PERIOD_NS ?= 0.98

.PHONY: stream-bench-netlist
stream-bench-netlist:
	@test -s $(RESET_NETLIST_DIR)/files.f || { echo "STREAM BENCH FAIL: no netlists; run make reset-bench-netlist first"; exit 1; }
	@$(call reset_inputs,$(STREAM_BENCH))
	@rm -rf $(STREAM_NETLIST_DIR)
	@mkdir -p $(STREAM_NETLIST_DIR)
	@printf '%s\n' $(RESET_BENCH) > $(STREAM_NETLIST_DIR)/reset_bench.f
	@grep -vxF -f $(STREAM_NETLIST_DIR)/reset_bench.f $(RESET_NETLIST_DIR)/files.f > $(STREAM_NETLIST_DIR)/files.f
	@$(call reset_inputs,$$(cat $(STREAM_NETLIST_DIR)/files.f))
	@grep -h 'Reading DEF' $(RESET_NETLIST_DIR)/netlist*.log | sed 's/.*Reading DEF file: /netlist from /'
	@printf '%s\n' $(STREAM_BENCH) >> $(STREAM_NETLIST_DIR)/files.f
	@failed=0; \
	for run in $(STREAM_NETLIST_RUNS); do \
	  log=$(STREAM_NETLIST_DIR)/$$run.log; start=$$(date +%s); \
	  $(call simulate,$(STREAM_NETLIST_DIR)/files.f,prach_stream_tb) +test=$$run +period_ns=$(STREAM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; last=$$(grep -v ': warning:' $$log | tail -n 1); \
	  printf '%-18s %4d s  %s\n' $$run $$(($$(date +%s) - start)) "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^ERROR\|BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log | cut -c1-240 | sed 's/^/    /'; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "STREAM BENCH FAIL: $$failed of $(words $(STREAM_NETLIST_RUNS)) runs failed on the netlists, logs in $(STREAM_NETLIST_DIR)"; exit 1; fi; \
	echo "STREAM BENCH PASS: $(words $(STREAM_NETLIST_RUNS)) runs on the netlists"
