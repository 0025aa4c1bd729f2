include = "signoff/adare_tcf.limits.toml"
design = "designs/adare_tcf.json"

# The mutant proof that replaces a packer group's flag without its reset ended in time on one
# clean clone and not on two others (86.7% against 83.3%); sign-off's time-outs are made four
# times as long on this netlist of about 21,000 cells and four hardened blocks.
patience = 4

# the top's closure ends in an ECO, two sizing rounds and a last ECO, each on sign-off's extraction of
# the result before it, read with -D top_result=base, eco, sized and resized
[vars]
partition_result = "final"
top_result = "final"

[files]
synth = "build/flow/results/ihp-sg13g2/adare_tcf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/adare_tcf/$top_result/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/adare_tcf/$top_result/6_final.gds"

# The kit's extra DRC rules are left out, as a release run leaves them out above 10,000 cells:
# on top-9 they ran for over 100 minutes without ending, against about 75 for the main rules.
[decks]
extra_rules = false

[[macro]]
name = "tcf_partition"
lef = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/tcf_partition.lef"
gds = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/tcf_partition_slow.lib", typical = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/tcf_partition_typ.lib", fast = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/tcf_partition_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Standard cells are timed on the approved cut of the kit's own Liberty, the same files that
# synthesis, the flow and its closure rounds read.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/adare_tcf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adare_tcf.sdc"]

# scan ports in mission mode, where scan_en is held low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"


# The locked bench's stops let every cluster close first, so the stop rule for open clusters and
# pre-samples (interface specification, Zero suppression and clusters) is exercised by these runs.
# In stop_flight each stop's last frame is driven with the stop's write and reaches the packer
# after the bridge's copy of RUN has fallen, and the two stops leave every channel a dropped cluster.
[[extra_bench]]
top = "adare_tcf_gates_tb"
files = ["tb/adare_tcf_gates_tb.sv"]
plusargs = ["+test=stop_restart", "+test=stop_flight"]

[[mutants.keep]]
module = "tcf_partition"
reason = "the hardened partition, whose own bench and mutants are judged at its level"

# clock-domain crossings, as the interface specification's register bridge, FIFO and reset rules give them
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_apb_slave.request", "u_bridge.acknowledge"]
reason = "four-phase handshake levels of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.u_write_pointer.gray", "u_fifo_write.u_write_pointer.binary[9]", "u_fifo_read.u_sent_pointer.gray", "u_fifo_read.u_sent_pointer.binary[9]"]
reason = "FIFO pointers in Gray code; synthesis merges the binary count's top bit with the Gray code's"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_bridge.u_apb_slave.u_core_sync.stage1"]
reason = "the APB side sees the core reset as a level, so that accesses during it end with an error"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_apb_slave.request_address", "u_bridge.u_apb_slave.request_data", "u_bridge.u_apb_slave.request_write"]
reason = "the command is held on the APB side while the request level is up, and the core side takes it after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
reason = "the answer is held on the core side while the acknowledge level is up, and the APB side takes it after the acknowledge's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n", "link_rst_n"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in each domain that sees them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_link_reset_sync.stage2"]
to = ["u_write_reset_sync.stage1", "u_write_reset_sync.stage2"]
reason = "the stream reset of the link domain holds the FIFO's write side through the core domain's own reset synchronizer"
