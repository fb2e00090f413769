# Block top sign-off
include = ["signoff/depkt.limits.toml", "signoff/depkt_power.toml"]
design = "design.json"

# Read the partition views from another folder with -D channel_views=FOLDER
[vars]
channel_views = "build/depkt_channel/abstract"

[files]
synth = "build/depkt/synth/depkt.v"
odb = "build/depkt/final.odb"
gds = "build/depkt/final/depkt.gds"

# Time both modes
[[mode]]
name = "func"
sdc = ["constraints/depkt_func.sdc", "constraints/depkt_clocks.sdc", "constraints/depkt_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/depkt_shift.sdc"]

# Place the hardened partition
[[macro]]
name = "depkt_channel"
lef = "build/depkt_channel/abstract/depkt_channel.lef"
gds = "build/depkt_channel/final/depkt_channel.gds"
lib = { slow = "${channel_views}/depkt_channel_slow.lib", typical = "${channel_views}/depkt_channel_typ.lib", fast = "${channel_views}/depkt_channel_fast.lib" }

# Name the kit memories inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Budget the ports that the limits leave out
[[timing.port]]
name = ["clk_core", "clk_video", "rst_core_n", "rst_video_n"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vid*_clk"
load_ff = 50

# Keep the functional budgets in shift mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vid*_data*"
modes = ["shift"]
output_ns = [0.0, 4.2]
load_ff = 50

# Hold scan off for equivalence
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones and the chains are stitched in the physical flow, after synthesis"

# Name the inputs that the top never reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface specification ignores bits 1 and 0"

# List the crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_video_n"]
to = ["u_channel*.rst_core_n", "u_channel*.rst_video_n"]
reason = "each partition releases both resets through its own synchronizers, which the partition's own run checks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_video_n"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_video_n"]
reason = "in test mode both resets bypass their synchronizers so that the tester drives them directly, and they stay inactive while the chains shift"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "in functional mode scan_en is held at 0, so no scan flip-flop selects its scan input and scan_in reaches no register's next state; the functional constraints leave setup from the core chains' scan inputs out for that reason, and the chains take scan_in only in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_video_output*.enable"]
reason = "each channel's ENABLE enters the video domain through a two-stage synchronizer ahead of the output gate"

[[crossing]]
scheme = "synchroniser"
from = ["gen_route[*].gen_config_far.u_config_pipe.q", "u_config.ctrl_enable[0]"]
reason = "the ENABLE bits leave the register block, or its delivery registers for the far channels, and enter each output stage's two-stage synchronizer"
