# ==============================================================================
# blumenau_chip.main_rules.toml
# Sign-off without the kit's extra DRC rules
# ==============================================================================

# The extra rules ran for four hours on this die (runs, run 07: 14,275 s), so
# an iteration on the layout reads the main rules and density alone, as a
# release of over 10,000 cells does. blumenau_chip.toml keeps them.
include = "signoff/blumenau_chip.toml"
name    = "blumenau_chip"

[decks]
extra_rules = false
