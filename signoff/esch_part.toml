# ============================================================================
# esch_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/esch_part.limits.toml"
design  = "designs/esch_part.json"

[files]
synth = "build/esch_part/results/asap7/esch_part/base/1_synth.v"
odb   = "build/esch_part/results/asap7/esch_part/base/6_final.odb"
gds   = "build/esch_part/results/asap7/esch_part/base/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/esch_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esch_part.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
