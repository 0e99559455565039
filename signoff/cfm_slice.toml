# ----------------------------------------------------------------------
# cfm_slice.toml
# Match slice sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/cfm_slice.limits.toml"
design  = "designs/cfm_slice.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
