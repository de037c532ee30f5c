# SIMULATION
# Four states, so that an unknown from the design shows; the cell models carry no delay
simulate = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4

# FLAT TIMING
# The layout tool times the flat hierarchy far faster than sta and reads the same Tcl
FLAT_TIMER = $(LAYOUT) -exit -no_init

# EQUIVALENCE OF THE CI NETLIST
# The last netlist of the CI flow (prach_slice placed, its chains stitched) against its RTL. Scan outputs
# come off both sides and scan_en is held low, as the job file says. Spare flops that feed only scan-in
# pins come off the netlist's copy (checks/bypass_spare_flops.py): the checker cannot pair a register that
# the RTL lacks, and left them in, it gave no answer (exit 2). The checker refuses inputs behind a
# symbolic link or in its working folder, so it runs in the real build folder with its inputs one below.
EQUIV_LEVEL := prach_slice
EQUIV_DIR = $(abspath $(realpath build))/checks/equiv/$(EQUIV_LEVEL)
EQUIV_LIBS = $(call corner_libs,SS,$(CHECK_LIB_DIR)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)

.PHONY: equiv-prach_slice
equiv-prach_slice:
	@echo "equivalence of $(or $(CHECK_DEF),$(call placed_def,$(EQUIV_LEVEL))) with the RTL"
	@test -d build || { echo "EQUIVALENCE FAIL: missing input: build/"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@NETLIST_LEFS="$(CHECK_LEFS)" NETLIST_DEF=$(or $(CHECK_DEF),$(call placed_def,$(EQUIV_LEVEL))) \
	NETLIST_VERILOG=$(EQUIV_DIR)/in/placed.v $(CHECK_OPENROAD) checks/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/netlist.log; echo "EQUIVALENCE FAIL: no netlist"; exit 1; }
	@python3 checks/drop_ports.py $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/net.v --top $(EQUIV_LEVEL) --port scan_out
	@python3 checks/bypass_spare_flops.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v --top $(EQUIV_LEVEL) \
	  > $(EQUIV_DIR)/spare_flops.log || { cat $(EQUIV_DIR)/spare_flops.log; echo "EQUIVALENCE FAIL: spare flops"; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/spare_flops.log
	@gatesyn ref --top $(EQUIV_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(abspath $(call rtl_of,designs/$(EQUIV_LEVEL).json)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -5 $(EQUIV_DIR)/ref.log; echo "EQUIVALENCE FAIL: no reference"; exit 1; }
	@sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|; s|@TOP@|$(EQUIV_LEVEL)|g" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep "Verdict" $(EQUIV_DIR)/eqcheck.log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "EQUIVALENCE FAIL $(EQUIV_LEVEL): exit $$status, see $(EQUIV_DIR)/eqcheck.log"; exit 1; fi
	@echo "EQUIVALENCE PASS $(EQUIV_LEVEL)"
