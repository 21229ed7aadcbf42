include = "signoff/mcor.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mcor.v"
odb = "build/route/final.odb"
gds = "build/route/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
