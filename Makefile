include tools/tools.mk
include flow/flow.mk
include ci.mk
include checks/checks.mk
