# PORT TRACES
# Every run of the released bench, the reset bench and the overlap bench, on rtl/ and on freeze 2 rebuilt
# from its commit and patch, compared at every port of the top. Builds are kept and reused while their
# sources stay the same. PORT_TRACE_RUNS names a subset of the runs.
PORT_TRACE_DIR ?= build/port_trace
PORT_TRACE_JOBS ?= 4
PORT_TRACE_RUNS ?=

.PHONY: port-trace

port-trace:
	@python3 checks/port_trace.py --out $(PORT_TRACE_DIR) -j $(PORT_TRACE_JOBS) $(foreach run,$(PORT_TRACE_RUNS),--run $(run))

# GATE CHECKS
# The same runs on rtl/ alone, with the gate checks bound and no comparison. Release 3.0 compared its
# freeze 3 with freeze 2 by port-trace; a later freeze changes the ports' behaviour on purpose, so make
# checks runs this one instead.
GATE_CHECK_DIR ?= build/gate_check
GATE_CHECK_RUNS ?=

.PHONY: gate-check

gate-check:
	@python3 checks/port_trace.py --gates-only --out $(GATE_CHECK_DIR) -j $(PORT_TRACE_JOBS) $(foreach run,$(GATE_CHECK_RUNS),--run $(run))
