include = "signoff/nozzle_monitor.limits.toml"
