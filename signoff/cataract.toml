include = "signoff/cataract.limits.toml"
design = "design.json"

[files]
synth = "build/cataract/synth.v"
def = "build/cataract/final.def"
gds = "build/cataract/final.gds"

# the kit's model of the block buffer macro is an empty box
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"
