# ============================================================================
# repeater_pcs.toml: sign-off configuration of the block
# ============================================================================

include = "signoff/repeater_pcs.limits.toml"
design  = "design.json"

# Behavioral memory model: the kit's model ORs a write into the stored word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[power]
workload = "test=workload"
