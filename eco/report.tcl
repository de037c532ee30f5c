source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_DB)
source [file join [file dirname [info script]] timing.tcl]

# One corner a session, as sign-off times it
set corner $::env(CORNERS)
set spef $::env(ECO_REPORT_DIR)/$corner.spef
eco_extract $spef
eco_constraints $spef
eco_report $::env(ECO_REPORT_DIR)/$corner.tsv
