include = "signoff/dfu_top.limits.toml"
design = "design.json"
