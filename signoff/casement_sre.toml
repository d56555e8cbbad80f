# ------------------------------------------------------------------------------
# casement_sre.toml : sign-off configuration of the engine
# ------------------------------------------------------------------------------

include = "signoff/casement_sre.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/casement_sre/synth/casement_sre.v"
def   = "build/flow/casement_sre/final/casement_sre.def"
gds   = "build/flow/casement_sre/final/casement_sre.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
