include = ["signoff/pta_hub.limits.toml", "signoff/pta_rev_$rev.toml", "signoff/pta_hub.common.toml"]
name = "pta_hub-$rev"

[vars]
rev = "base"
