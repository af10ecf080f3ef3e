# maize_mre: sign-off settings shared by every release

# hif_clk is core_clk divided by two in the same PLL, edge-aligned, and
# the constraints time their paths both ways
related_clocks = [["core_clk", "hif_clk"]]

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

# ---------------------------------------------------------------- constant outputs
[[allow]]
what   = "constant_output"
names  = ["p0_tx_half", "p1_tx_half"]
reason = "every frame that the engine sends is a whole number of words, so the transmit half flag is always 0; the MAC interface keeps the pin"

# ---------------------------------------------------------------- scan
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock root; each holds the launching register's bit for half a test clock period"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every register after the floorplan, and the chains are stitched by placement"
