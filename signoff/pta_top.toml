include = ["signoff/pta_top.limits.toml", "signoff/pta_rev_$rev.toml", "signoff/pta_top.common.toml"]
name = "pta_top-$rev"

[vars]
rev = "base"
