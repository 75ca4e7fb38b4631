# CLADDING-FSYNC sign-off configuration with the DRC deck's extra rules, run by `make drc-extra`

include = "signoff/fsync_base.toml"
name = "fsync"

[decks]
extra_rules = true
