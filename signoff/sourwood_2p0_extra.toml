include = "signoff/sourwood_2p0.toml"

# The kit's extra DRC rules, which a release run leaves out above 10,000 cells, run on the release layout with
# this variant (make drc-extra). They run on one core and take over an hour on this die.
[decks]
extra_rules = true
