# RESET PULSE BENCH
# Short rst_n and hresetn pulses through the alignment window and in traffic, on the RTL that a design
# description lists, or on a top netlist with the partitions' netlists beside it. Both run in the four-state
# simulator, so that an unknown output fails as well.
RESET_DESIGN ?= design.json
RESET_NETLIST ?= $(call final_def,prach_top)
RESET_RUNS := align_0 align_1 align_2 align_3 align_4 skew_0 skew_1 skew_2 skew_3 skew_4 hresetn traffic_levels traffic_dump \
  pass_done status_hresetn status_rst_n_0 status_rst_n_1 status_rst_pair close_phase status_close status_after_hresetn
RESET_NETLIST_RUNS ?= $(RESET_RUNS)
RESET_PERIOD_NS ?= 0.98
RESET_DIR ?= $(CHECKS_DIR)/reset_bench
RESET_BENCH := tb/prach_tb_ahb_master.sv tb/prach_tb_report_sink.sv tb/prach_reset_source.sv tb/prach_reset_tb.sv
# The status checker binds to the crossing by its internal names, so it runs on the RTL only
RESET_CHECKS := checks/status_checks.sv

# Runs each name of $(2) from the file list $(1), with logs in $(3). A run passes when the simulator exits
# cleanly, the bench's last line is BENCH PASS and it printed no ERROR line.
reset_runs = failed=0; \
  for run in $(2); do \
    log=$(3)/$$run.log; start=$$(date +%s); \
    $(call simulate,$(1),prach_reset_tb) +test=$$run +period_ns=$(RESET_PERIOD_NS) > $$log 2>&1; status=$$?; \
    last=$$(grep -v ': warning:' $$log | tail -n 1); \
    printf '%-15s %4d s  %s\n' $$run $$(($$(date +%s) - start)) "$$last"; \
    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^ERROR\|BENCH FAIL' $$log; then \
      failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log | cut -c1-240 | sed 's/^/    /'; \
    fi; \
  done; \
  if [ $$failed -ne 0 ]; then echo "RESET BENCH FAIL: $$failed of $(words $(2)) runs failed, logs in $(3)"; exit 1; fi; \
  echo "RESET BENCH PASS"

reset_inputs = for file in $(1); do \
    test -s $$file || { echo "RESET BENCH FAIL: missing input: $$file"; exit 1; }; \
  done

.PHONY: reset-bench reset-bench-netlist

# RTL
reset-bench:
	@echo "reset bench on the RTL of $(RESET_DESIGN)"
	@test -s $(RESET_DESIGN) || { echo "RESET BENCH FAIL: missing input: $(RESET_DESIGN)"; exit 1; }
	@rm -rf $(RESET_DIR)/rtl
	@mkdir -p $(RESET_DIR)/rtl
	@python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $(RESET_DESIGN) \
	  > $(RESET_DIR)/rtl/design.f && test -s $(RESET_DIR)/rtl/design.f \
	  || { echo "RESET BENCH FAIL: $(RESET_DESIGN) lists no RTL"; exit 1; }
	@$(call reset_inputs,$$(cat $(RESET_DIR)/rtl/design.f) $(SIMULATION_MODELS) $(RESET_BENCH) $(RESET_CHECKS))
	@{ cat $(RESET_DIR)/rtl/design.f; printf '%s\n' $(SIMULATION_MODELS) $(RESET_BENCH) $(RESET_CHECKS); } > $(RESET_DIR)/rtl/files.f
	@$(call reset_runs,$(RESET_DIR)/rtl/files.f,$(RESET_RUNS),$(RESET_DIR)/rtl)

# NETLIST
# A top DEF is written out as scan-flush writes it, and a top netlist is taken as it is. The partitions'
# netlists always come from their DEFs.
RESET_NETLIST_DIR = $(RESET_DIR)/netlist
RESET_PARTITION_DEFS = $(foreach level,$(CHECK_PARTITIONS),$(call level_def,$(level)))

reset-bench-netlist:
	@echo "reset bench on $(RESET_NETLIST) with $(RESET_PARTITION_DEFS)"
	@$(call reset_inputs,$(RESET_NETLIST) $(RESET_PARTITION_DEFS) $(SIMULATION_MODELS) $(RESET_BENCH))
	@$(MAKE) --no-print-directory -s $(CELL_MODELS) || { echo "RESET BENCH FAIL: no cell models"; exit 1; }
	@rm -rf $(RESET_NETLIST_DIR)
	@mkdir -p $(RESET_NETLIST_DIR)
	@case $(RESET_NETLIST) in \
	  *.def) NETLIST_LEFS="$(call lefs_of,prach_top)" NETLIST_DEF=$(RESET_NETLIST) NETLIST_VERILOG=$(RESET_NETLIST_DIR)/prach_top.v \
	    $(CHECK_OPENROAD) checks/write_netlist.tcl > $(RESET_NETLIST_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(RESET_NETLIST_DIR)/netlist.log; echo "RESET BENCH FAIL: no netlist of the top"; exit 1; } ;; \
	  *) cp $(RESET_NETLIST) $(RESET_NETLIST_DIR)/prach_top.v ;; \
	esac
	@$(foreach level,$(CHECK_PARTITIONS),NETLIST_LEFS="$(CHECK_LEFS)" NETLIST_DEF=$(call level_def,$(level)) \
	  NETLIST_VERILOG=$(RESET_NETLIST_DIR)/$(level).v $(CHECK_OPENROAD) checks/write_netlist.tcl \
	  > $(RESET_NETLIST_DIR)/netlist_$(level).log 2>&1 \
	  || { tail -5 $(RESET_NETLIST_DIR)/netlist_$(level).log; echo "RESET BENCH FAIL: no netlist of $(level)"; exit 1; };)
	@python3 checks/clock_gate_models.py $(RESET_NETLIST_DIR)/clock_gates.sv $(RESET_NETLIST_DIR)/*.v \
	  || { echo "RESET BENCH FAIL: no clock gate models"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(SIMULATION_MODELS) $(RESET_NETLIST_DIR)/clock_gates.sv \
	  $(foreach level,$(CHECK_PARTITIONS) prach_top,$(RESET_NETLIST_DIR)/$(level).v) $(RESET_BENCH) > $(RESET_NETLIST_DIR)/files.f
	@$(call reset_runs,$(RESET_NETLIST_DIR)/files.f,$(RESET_NETLIST_RUNS),$(RESET_NETLIST_DIR))
