include = "signoff/diopside_str.limits.toml"
design = "designs/diopside_str.json"
