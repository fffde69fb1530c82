# wire estimates that follow the extraction rules, for the back-end stages
set_extraction_rules_file $::env(RCX_RULES)
