include = "signoff/sourwood_2p1.toml"

# The rules took 105 minutes alone on the 2.0 layout of 3f13d8d and ran past the 180-minute time-out beside
# other jobs, so every time-out is tripled here.
patience = 3

# The kit's extra DRC rules, which a release run leaves out above 10,000 cells, run on the release layout with
# this variant (make drc-extra). They run on one core and take over an hour on this die.
[decks]
extra_rules = true
