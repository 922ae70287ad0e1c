# Release 1.2.1: the mended RTL, laid out in a run of its own
include = "signoff/lory_bfd.limits.toml"
design = "mend/design.json"

# The run's output folder, as MEND_FLOW in the Makefile
[vars]
flow = "build/mend/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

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
