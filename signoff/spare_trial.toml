include = ["signoff/abeokuta_bpm.limits.toml", "signoff/release_2_2.common.toml", "signoff/release_2_2_trial.toml"]
name = "abeokuta_bpm-spare-trial"
design = "designs/abeokuta_bpm_release_2_2_trial.json"
patience = 4

[vars]
flow = "build/flow"

# the kit's extra rules are left out, as at a release of a design over
# 10,000 cells; signoff/full_deck.toml runs them
[decks]
extra_rules = false
