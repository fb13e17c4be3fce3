include = ["signoff/pta_adapter.limits.toml", "signoff/pta_rev_$rev.toml", "signoff/pta_adapter.common.toml"]
name = "pta_adapter-$rev"

[vars]
rev = "base"
