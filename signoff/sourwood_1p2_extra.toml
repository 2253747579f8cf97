include = "signoff/sourwood_1p2.toml"

[decks]
extra_rules = true
