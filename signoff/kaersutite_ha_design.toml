# Kaersutite-HA design settings for every release

# Write buffer and payload memories
[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kaersutite_ha_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaersutite_ha_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kaersutite_ha_capture.sdc"]

# Stagger groups in shift, which the bench never enters
[[extra_bench]]
top = "kaersutite_ha_stagger_tb"
files = ["tb/tap_driver.sv", "tb/kaersutite_ha_stagger_tb.sv"]
plusargs = ["+seed=1"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AHB-Lite signals the slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
    "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
    "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
    "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
    "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave answers every burst beat as a single transfer, takes no protection attributes, treats NONSEQ and SEQ alike and has no register field above bit 7"

# Boundary drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Functional ports in shift, held to their functional budgets
[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Stagger delay lines
[[mutants.keep]]
module = "ha_delay_line"
reason = "a delay line's function is its delay, which a zero-delay simulation cannot see; the stagger report measures it"

# Clock domain crossings
#
# The first entry that matches a crossing takes it, so the narrow ones stand
# before the broad ones.

# Scan chain tails
[[crossing]]
scheme = "other"
from = ["u_csr.*"]
to = ["scan_tail_*"]
reason = "a chain tail samples the chain's last flop on every clk edge and drives only its scan_out port, which is read only in shift, when the hclk registers run on group 0's clock as well"

# Transfer channel handshake and the clk reset seen from hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.transfer_req", "u_csr.transfer_ack", "u_clock_ctrl.u_rst_sync.reset_stage2"]
reason = "each toggle of the request and acknowledge, and the released clk reset, enters a two-stage synchronizer (u_csr.u_req_sync, u_ack_sync and u_clk_reset_sync)"

# Held configuration, pending requests and snapshot
[[crossing]]
scheme = "qualified"
from = ["u_csr.g_limit[*].limit", "u_csr.ingress_en_q", "u_csr.issue_en_q", "u_csr.inject_pending",
    "u_csr.clear_pending", "u_csr.snapshot_select"]
reason = "hclk registers that change only while no transfer is in flight, the clk side taking them on transfer_load, which follows from u_req_sync; from release 1.4 hresetn leaves the request alone while the clk domain runs and clears these registers only once the acknowledge is back, or two hclk cycles after a request that it cleared with both domains in reset, whereas releases 1.0 to 1.3 clear them at hresetn's first edge"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snapshot_value", "u_csr.snapshot_in_reset"]
reason = "clk registers loaded with a transfer and then held; the hclk side takes them after transfer_arrived, which follows from u_ack_sync"

# Port resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each is asserted at the clear pins of its two-stage reset synchronizer and released through it"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 defines TRST* as an asynchronous clear of the TAP; it has no synchronizer, and the tester releases it with tck stopped"
