include tools/tools.mk
include flow/flow.mk
include eco/functional.mk
include flow/handoff.mk
include eco/eco.mk
include ci.mk
include checks/checks.mk
include checks/reset_bench.mk
