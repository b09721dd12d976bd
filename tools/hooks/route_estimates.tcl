# Routing hook: estimates from the extraction rules

set_extraction_rules_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
