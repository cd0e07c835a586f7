# Placement and global-route estimates of laypnr, made from the kit's extraction rules, so that
# the repairs see the wire loads that sign-off's extraction gives. Sourced by a level's
# LAYER_PARASITICS_FILE after its set_layer_rc values; -flow keeps the rules when the platform's
# setRC.tcl sets wire values again in detailed placement.
set_extraction_rules_file -flow $::env(RCX_RULES)
