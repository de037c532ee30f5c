# Synthesis, place and route, pictures and sign-off, by the commands that run them
SYNTHESIS := gatesyn $(CURDIR)/tools/synth.tcl
LAYOUT := /usr/local/bin/laypnr
LAYOUT_SCRIPT := $(LAYOUT) -exit
VIEWER := openroad
SIGNOFF := signoff

# The layout tool writes databases that the viewer can't read, so levels pass between them as DEF
LAYOUT_FORMAT := def

.PHONY: tools-present
tools-present:
	@for tool in gatesyn $(LAYOUT) $(VIEWER) $(SIGNOFF); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
