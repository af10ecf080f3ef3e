# maize_mre: sign-off configuration of the mirror engine partition
include = "signoff/maize_mre.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/maize_mre.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- memories
# The kit's abstracts come with no usable model for the regfile and the
# 64x256 memory, so all four memory types are simulated from our own.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "p0_rst_n", "p1_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins, asynchronous at the pin and released into each domain by a three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "p0_rst_n", "p1_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "reset pins; during shift every synchronizer is a scan flop on the test clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_txc*.wptr_gray", "u_txc*.rptr_gray", "u_rxc*.rptr_gray",
          "u_txc*.u_lengths.wptr_gray", "u_txc*.u_lengths.rptr_gray",
          "u_rxc*.u_lengths.wptr_gray", "u_rxc*.u_lengths.rptr_gray"]
reason = "Gray pointers of the port word stores and the frame length FIFOs, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_txc*.port_open", "u_rxc*.port_open"]
reason = "open-frame flags, levels that change once per frame"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.ack"]
reason = "four-phase request and acknowledge of the register access handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_txc*.u_lengths.entry", "u_rxc*.u_lengths.entry"]
reason = "frame length FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.access_write", "u_ring.access_index", "u_ring.access_data", "u_ring.read_hold"]
reason = "register access fields, held stable from the request until the synchronized acknowledge"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every register after the floorplan, and the chains are stitched by placement"
