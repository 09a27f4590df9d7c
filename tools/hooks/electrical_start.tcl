# estimates of the wires that the repair adds or changes foretell extraction by the kit's rules
set_extraction_rules_file $::env(EXTRACTION_RULES)
