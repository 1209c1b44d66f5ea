# Placement estimates from the kit's extraction rules, in place of the
# plain wire values of set_wire_rc.
set_extraction_rules_file $platform/rcx_patterns.rules
