# TIMER SETTING
# The top's constraints time rst_n through the reset synchronizers' asynchronous clear arcs (their core
# reset section). The placement and global-route stages read the constraints as the flow wrote them, which
# leave the setting out, so these stages set it again before they repair timing.
set ::sta_preset_clear_arcs_enabled 1
