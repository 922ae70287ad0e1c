# Release 1.3: the candidate-threshold change on release 1.2's routed database
include = "signoff/lory_bfd.limits.toml"
design = "eco/cand_min/design.json"

# The change's output folder under build/, and the frozen flow's
[vars]
eco = "build/eco/cand_min/flow"
flow = "build/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Release 1.2's final database as the frozen flow builds it
[frozen]
start = "$flow/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.cand_min*", "u_regs.u_cand_min_gate.u_icg", "eco_cand_min_clock_*", "u_regs.control_select[15]_reg", "u_ctrl.sinr_eligible_reg"]
reason = "the change adds the 16 CAND_MIN flops with their clock gate and two clock buffers, the word-15 decode flop and the threshold compare flop, all new sinks or cells of the clock tree"

# Goals of the change, on the frozen figures. Its own estimate is 190 cells:
# 140 of the added logic, 18 flops, the gate and two clock buffers, and about
# 30 delay cells on the new scan hops. The block has 66,776 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 380

[[goal]]
figure = "nets_rerouted"
max = 1335

[[mode]]
name = "func"
sdc = ["constraints/lory_bfd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lory_bfd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req*", "u_regs.bridge_ack*", "u_regs.core_in_reset_flag*", "u_ahb_slave.fab_in_reset_flag*"]
reason = "four-phase request and acknowledge of the register bridge, and each domain's in-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_write*", "u_ahb_slave.bridge_addr*", "u_ahb_slave.bridge_wdata*", "u_regs.bridge_rdata*", "u_regs.bridge_error*"]
reason = "held while the request or acknowledge is high, sampled only after its synchronizer"

# Ports that the locked budgets leave out: test and reset ports in func, and
# every port in shift against the 10 ns tester clock.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave takes one transfer at a time, so SEQ is handled like NONSEQ and BUSY like IDLE"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on the fabric clock after the fabric-domain flops at the head of a scan chain, so that the chain crosses to the core clock without a hold race"

[[allow]]
what = "constant_output"
names = ["rpt_data[63]"]
reason = "report types are 1 to 4, so the top bit of the type field is always 0"
