include = "signoff/str_lane.limits.toml"
design = "designs/str_lane.json"
