# CLADDING-FSYNC sign-off configuration, as `make signoff` and the release run it

include = "signoff/fsync_base.toml"
name = "fsync"

# The DRC deck's extra rules are left out, as a release of over 10,000 cells leaves them out: on the
# 5.85 mm2 core they take over three hours alone. `make drc-extra` runs them on the same layout
# (signoff/fsync_drc_extra.toml).
[decks]
extra_rules = false
