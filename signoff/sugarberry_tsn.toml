# ----------------------------------------------------------------------------
# sugarberry_tsn.toml
# Sign-off configuration of the Sugarberry-TSN level
# ----------------------------------------------------------------------------

include = "signoff/sugarberry_tsn.limits.toml"
design  = "design.json"

[files]
synth = "build/sugarberry_tsn/synth/synth.v"
def   = "build/sugarberry_tsn/final/final.def"
gds   = "build/sugarberry_tsn/final/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
