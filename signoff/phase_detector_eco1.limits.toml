include = "signoff/phase_detector.limits.toml"
