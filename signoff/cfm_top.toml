# ----------------------------------------------------------------------
# cfm_top.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/cfm_top.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "cfm_slice"
lef  = "build/cfm_slice/cfm_slice.lef"
gds  = "build/cfm_slice/cfm_slice.gds"
lib  = { slow = "build/cfm_slice/cfm_slice_slow.lib", fast = "build/cfm_slice/cfm_slice_fast.lib", typical = "build/cfm_slice/cfm_slice_typical.lib" }
