design = "designs/hasp_fec.json"

[[mode]]
name = "func"
sdc = ["constraints/hasp_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hasp_fec.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_req", "u_fifo.link_ack", "u_fifo.read_gray", "u_fifo.write_gray"]
modes = ["func"]
reason = "the input FIFO's Gray pointers and the core reset handshake's request and acknowledge, each into a two-flop synchronizer of the other domain (specification, input FIFO and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.last_flags"]
to = ["u_fifo.beat_last_reg"]
modes = ["func"]
reason = "the TLAST flags are FIFO words beside the macros' data: a flag is read only at an entry that the synchronized write pointer shows as written, and it holds until the read pointer passes it"

# Listed ahead of the reset entry, so that it takes these crossings first.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["top_rst_n", "u_bank.rst_n", "u_cluster_0.rst_n", "u_cluster_1.rst_n", "u_cluster_2.rst_n", "u_cluster_3.rst_n"]
modes = ["func"]
reason = "the input FIFO's test-mode reset bypass: core_rst_n is rst_n only while test_mode is high, and the synchronized core reset register otherwise; the functional mode holds test_mode low, equivalence with the RTL is proved with test_mode low at every level, and the search reaches these ports through the bypass gates as if test_mode were free"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain"

# SHIFT MODE
# The shift mode holds neither test control, so the FIFO's functional crossings are live in it as
# well, and the test controls and reset pins reach both clocks' logic.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_req", "u_fifo.link_ack", "u_fifo.read_gray", "u_fifo.write_gray"]
modes = ["shift"]
gated_by = ["test_mode"]
reason = "the same two-flop synchronizers as in the functional mode; test_mode clears their first stages with the reset bypass"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.last_flags"]
to = ["u_fifo.beat_last_reg"]
modes = ["shift"]
reason = "the TLAST flags as in the functional mode: read only at an entry that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_fifo.u_link_reset_core_sync.first_stage"]
modes = ["shift"]
reason = "the link reset into the core's synchronizer of it, as in the functional mode"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["shift"]
reason = "test controls, set by the tester before a test and held through it; the shift mode times them against clk at 582 ps and bounds their paths into link_clk by one shift period (integration notes, Ports), so the search takes them as asynchronous inputs"

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

# Both revisions reuse the cluster as signed off.
[[macro]]
name = "lane_cluster"
lef = "build/lane_cluster/lane_cluster.lef"
gds = "build/lane_cluster/final.gds"
lib = { slow = "build/lane_cluster/lane_cluster_slow.lib", fast = "build/lane_cluster/lane_cluster_fast.lib", typical = "build/lane_cluster/lane_cluster_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.v"]
