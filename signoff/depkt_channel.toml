# Channel partition sign-off
include = "signoff/depkt_channel.limits.toml"
design = "designs/depkt_channel.json"

# Read a build from another folder with -D build_dir=FOLDER
[vars]
build_dir = "build"

[files]
synth = "${build_dir}/depkt_channel/synth/depkt_channel.v"
odb = "${build_dir}/depkt_channel/final.odb"
gds = "${build_dir}/depkt_channel/final/depkt_channel.gds"

# Time both modes
[[mode]]
name = "func"
sdc = ["constraints/depkt_channel_func.sdc", "constraints/depkt_channel_clocks.sdc", "constraints/depkt_channel_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/depkt_channel_shift.sdc"]

# Name the kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Budget the ports as the port constraints derive them
[[timing.port]]
name = ["clk_core", "clk_video", "rst_core_n", "rst_video_n"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["disp_*", "cfg_*", "scan_in*"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["credit_return*", "stat_*", "scan_out*"]
output_ns = [0.0, 5.0]
load_ff = 20

[[timing.port]]
name = "pix_data*"
output_ns = [0.0, 8.0]
load_ff = 20

# Name the input that the partition never reads
[[allow]]
what = "unread_input"
names = ["disp_offset[0]"]
reason = "the top drops a segment with an odd pixel offset as malformed, so the partition reads the offset in pixel groups from bit 1 up"

# Hold scan off for equivalence
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones and the chains are stitched in the physical flow, after synthesis"

# List the crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_video_n"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_video_n"]
reason = "in test mode both resets bypass their synchronizers so that the tester drives them directly, and they stay inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["core_running", "video_running"]
reason = "each reset reaches the other domain as a synchronous clear through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.enable", "u_control.flush_request", "u_control.lock_event", "u_output.flush_ack"]
reason = "the output enable, the flush handshake and the lock toggle each pass a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_output.field_toggle", "u_output.underrun_toggle"]
reason = "the field and underrun toggles each pass a two-stage synchronizer and one more clk_core register before they are compared, because a video reset clears them together with video_running, whose synchronizer can resolve a cycle later, and the reset must be seen first"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_*", "u_fifo.write_*"]
reason = "Gray-coded FIFO pointers through two-stage synchronizers, where synthesis merges each pointer's top bit with its binary count"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_storage[*].value"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_control.lead_locked", "u_control.format_locked"]
reason = "LEAD and FORMAT are held from the lock on and read on the video side only after the lock event has passed its synchronizer"
