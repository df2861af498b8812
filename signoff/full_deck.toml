# the release through the kit's whole DRC deck: the release configuration
# with the kit's extra rules on, for revision A (rev = "a") and revision B
# (rev = "b", where its GDS differs from A's). make full-deck runs its drc
# check alone.
include = ["signoff/abeokuta_bpm.limits.toml", "signoff/release_2_5.common.toml", "signoff/release_2_5_$rev.toml"]
name = "abeokuta_bpm-full-deck-$rev"
design = "designs/abeokuta_bpm_release_2_5_$rev.json"
# the extra rule sets ran for over 110 minutes and did not finish beside
# other runs; every tool's time-out is raised well past that
patience = 24

[vars]
rev = "a"
flow = "build/flow"

[decks]
extra_rules = true
