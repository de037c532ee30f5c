source $::env(PROJECT_FLOW)/dont_use.tcl

# The layout tool's own settings for the top, which stand with the tool bindings
source $::env(LAYOUT_SETTINGS)
