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

# ----------------------------------------------------------------------------
# Port budgets of the partition (outside share, against the mean clock arrival)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name     = "take_*"
input_ns = [0.0, 0.85]

[[timing.port]]
name      = "offer_*"
output_ns = [0.0, 0.9]

[[timing.port]]
name      = "ret_*"
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "sweep_*"
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name     = "rst_core_n"
input_ns = [0.0, 0.625]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Lockup latches that the global-route stage puts on shift paths between
# clock leaves in place of more than two hold buffers in series.
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches on scan shift paths between clock leaves, transparent while the launching leaf's clock is low"

# The virus run first writes every consumer's word, then holds the virus
# activity over a window that it prints; power and drop are taken over that
# window, not over the whole run.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
