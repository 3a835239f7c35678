include = "signoff/xpic.limits.toml"
