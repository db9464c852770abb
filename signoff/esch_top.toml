# ============================================================================
# esch_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/esch_top.limits.toml", "signoff/esch_top.sources.toml"]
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

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets: drivers and loads, the scan and
# test ports, and the functional budgets kept in shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.125]

[[timing.port]]
name      = "ev_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "gnt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name      = "bus_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification, sections 6.1 and 6.3)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n", "rst_apb_n"]
reason = "asynchronous reset inputs, each released through esch_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.apb_req", "u_regs.core_ack", "u_regs.core_busy", "u_core_reset_sync.q"]
reason = "request, acknowledge and busy levels of the register handshake, and the core reset status read on the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_kind", "u_regs.cmd_target", "u_regs.cmd_write", "u_regs.cmd_fields",
          "u_regs.ind_addr", "u_regs.ind_half", "u_regs.ind_wdata_hi", "u_regs.ind_wdata_lo"]
reason = "command held in clk_apb from the request until the second clk_apb edge after the request falls, also when an APB reset or a core reset withdraws it, and a new request is raised only once clk_core is seen idle; clk_core takes the command on the synchronized request and stops taking it at most three clk_core cycles after the fall, so two clk_apb periods must exceed three clk_core periods (10.00 against 3.75 ns at the functional clocks, 8.60 against 4.28 ns with both clocks 14% off)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.resp_data", "u_regs.resp_error"]
reason = "acknowledge and response held in clk_core from the acknowledge until clk_core has seen the request fall, through a core reset of any length, and the acknowledge rises only while clk_core sees the request high; clk_apb takes the response on the synchronized acknowledge for the transfer that raised the request, with no relation between the clocks"

# The virus run first writes every consumer's word, then holds the virus
# activity over a window that it prints; power and drop are taken over that
# window, not over the whole run.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
