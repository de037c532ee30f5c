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

# The layout tool's own settings for a level, sourced by that level's floorplan hook. At the top, the tool
# puts repeaters against coupling noise on every long wire over the partitions, which no limit asks for:
# 10,900 buffers that overflowed global routing.
LAYOUT_SETTINGS_prach_top := $(CURDIR)/tools/layout_top.tcl


# The layout tool's timer switches a gate's inputs that carry one signal together, which sign-off's timer
# does not; the ECO round's timing turns that off
LAYOUT_TIMING := $(CURDIR)/tools/layout_timing.tcl
