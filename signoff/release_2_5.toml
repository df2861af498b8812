include = ["signoff/abeokuta_bpm.limits.toml", "signoff/release_2_5.common.toml", "signoff/release_2_5_$rev.toml"]
name = "abeokuta_bpm-release-2-5-$rev"
design = "designs/abeokuta_bpm_release_2_5_$rev.json"
patience = 4

[vars]
rev = "a"
flow = "build/flow"

# the kit's extra rules are left out, as at a release of a design over
# 10,000 cells; signoff/full_deck.toml runs them
[decks]
extra_rules = false
