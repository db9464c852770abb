# ============================================================================
# esch_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/esch_top.limits.toml"
design  = "design.json"

[files]
synth = "build/esch_top/results/asap7/esch_top/base/1_synth.v"
odb   = "build/esch_top/results/asap7/esch_top/base/6_final.odb"
gds   = "build/esch_top/results/asap7/esch_top/base/6_final.gds"

[[macro]]
name = "esch_part"
lef  = "build/esch_part/abstract/esch_part.lef"
gds  = "build/esch_part/results/asap7/esch_part/base/6_final.gds"
lib  = { slow = "build/esch_part/abstract/esch_part_slow.lib", fast = "build/esch_part/abstract/esch_part_fast.lib", typical = "build/esch_part/abstract/esch_part_typical.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["constraints/esch_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esch_top.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
