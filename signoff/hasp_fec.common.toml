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

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain"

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
