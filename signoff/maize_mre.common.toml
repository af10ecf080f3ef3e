# maize_mre: sign-off settings shared by release 1.0 and ECO 1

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

# ---------------------------------------------------------------- power
# Feed points stand for the chip's bump array: each rail's bumps lie on a
# 50 um grid, VSS offset from VDD by 25 um in both directions, and each
# bump is moved to the nearest M9 strap of its rail. A 16 um bump pad
# covers three points 6 um apart along that strap.
[power]
sources.VDD = [
  ["M9", 27.88, 19.0], ["M9", 27.88, 25.0], ["M9", 27.88, 31.0],
  ["M9", 71.08, 19.0], ["M9", 71.08, 25.0], ["M9", 71.08, 31.0],
  ["M9", 114.28, 19.0], ["M9", 114.28, 25.0], ["M9", 114.28, 31.0],
  ["M9", 179.08, 19.0], ["M9", 179.08, 25.0], ["M9", 179.08, 31.0],
  ["M9", 27.88, 69.0], ["M9", 27.88, 75.0], ["M9", 27.88, 81.0],
  ["M9", 71.08, 69.0], ["M9", 71.08, 75.0], ["M9", 71.08, 81.0],
  ["M9", 114.28, 69.0], ["M9", 114.28, 75.0], ["M9", 114.28, 81.0],
  ["M9", 179.08, 69.0], ["M9", 179.08, 75.0], ["M9", 179.08, 81.0],
  ["M9", 27.88, 119.0], ["M9", 27.88, 125.0], ["M9", 27.88, 131.0],
  ["M9", 71.08, 119.0], ["M9", 71.08, 125.0], ["M9", 71.08, 131.0],
  ["M9", 114.28, 119.0], ["M9", 114.28, 125.0], ["M9", 114.28, 131.0],
  ["M9", 179.08, 119.0], ["M9", 179.08, 125.0], ["M9", 179.08, 131.0],
  ["M9", 27.88, 169.0], ["M9", 27.88, 175.0], ["M9", 27.88, 181.0],
  ["M9", 71.08, 169.0], ["M9", 71.08, 175.0], ["M9", 71.08, 181.0],
  ["M9", 114.28, 169.0], ["M9", 114.28, 175.0], ["M9", 114.28, 181.0],
  ["M9", 179.08, 169.0], ["M9", 179.08, 175.0], ["M9", 179.08, 181.0],
  ["M9", 27.88, 219.0], ["M9", 27.88, 225.0], ["M9", 27.88, 231.0],
  ["M9", 71.08, 219.0], ["M9", 71.08, 225.0], ["M9", 71.08, 231.0],
  ["M9", 114.28, 219.0], ["M9", 114.28, 225.0], ["M9", 114.28, 231.0],
  ["M9", 179.08, 219.0], ["M9", 179.08, 225.0], ["M9", 179.08, 231.0],
]
sources.VSS = [
  ["M9", 46.28, 44.0], ["M9", 46.28, 50.0], ["M9", 46.28, 56.0],
  ["M9", 89.48, 44.0], ["M9", 89.48, 50.0], ["M9", 89.48, 56.0],
  ["M9", 154.28, 44.0], ["M9", 154.28, 50.0], ["M9", 154.28, 56.0],
  ["M9", 197.48, 44.0], ["M9", 197.48, 50.0], ["M9", 197.48, 56.0],
  ["M9", 46.28, 94.0], ["M9", 46.28, 100.0], ["M9", 46.28, 106.0],
  ["M9", 89.48, 94.0], ["M9", 89.48, 100.0], ["M9", 89.48, 106.0],
  ["M9", 154.28, 94.0], ["M9", 154.28, 100.0], ["M9", 154.28, 106.0],
  ["M9", 197.48, 94.0], ["M9", 197.48, 100.0], ["M9", 197.48, 106.0],
  ["M9", 46.28, 144.0], ["M9", 46.28, 150.0], ["M9", 46.28, 156.0],
  ["M9", 89.48, 144.0], ["M9", 89.48, 150.0], ["M9", 89.48, 156.0],
  ["M9", 154.28, 144.0], ["M9", 154.28, 150.0], ["M9", 154.28, 156.0],
  ["M9", 197.48, 144.0], ["M9", 197.48, 150.0], ["M9", 197.48, 156.0],
  ["M9", 46.28, 194.0], ["M9", 46.28, 200.0], ["M9", 46.28, 206.0],
  ["M9", 89.48, 194.0], ["M9", 89.48, 200.0], ["M9", 89.48, 206.0],
  ["M9", 154.28, 194.0], ["M9", 154.28, 200.0], ["M9", 154.28, 206.0],
  ["M9", 197.48, 194.0], ["M9", 197.48, 200.0], ["M9", 197.48, 206.0],
]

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
