source [file join [file dirname [info script]] kit_rules.tcl]

# the router's own settings for the grade, from the tool include
source $::env(PNR_SETTINGS_TCL)
