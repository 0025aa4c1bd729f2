include = "signoff/tcf_partition.limits.toml"
design = "designs/tcf_partition.json"

# the partition's closure ends in two sizing rounds on sign-off's extraction of the result before each;
# those extractions are read with -D partition_result=eco and sized
[vars]
partition_result = "final"

[files]
synth = "build/flow/results/ihp-sg13g2/tcf_partition/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tcf_partition/$partition_result/6_final.gds"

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
sdc = ["constraints/tcf_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcf_partition.sdc"]

# port budgets of the partition, derived in the specification's partition port budgets
# The -min delays of the ADC, register-bus and filtered-sample ports reserve 0.3 ns for hold,
# as the -max delays do for setup: 5% OCV on the unshared tree of about 3 ns on each side of the
# boundary costs a path between the levels that much at the slow corner in either check.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [-0.3, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.3, 4.5]
output_ns = [-0.3, 4.5]

[[timing.port]]
name = "filt_*"
modes = ["func"]
output_ns = [-0.3, 3.5]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"
