# ============================================================================
# kvt.common.toml : top-level entries shared by both grades
# ============================================================================

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, "u_table0/scan_in" = 0, "u_table1/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, the tiles' scan inputs among them, are stitched after the first placement"

# Clock-domain crossings of the register block
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.cross_request_q", "u_csr.acknowledge_q", "register_ready"]
reason = "the crossing's request and acknowledge and the core's readiness are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.cross_address_q", "u_csr.cross_write_q", "u_csr.cross_write_data_q"]
reason = "held by the fabric side from the request until the acknowledge returns, and sampled by the core only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.answer_data_q", "u_csr.answer_error_q"]
reason = "held by the core from its acknowledge until the request falls, and sampled by the fabric side only after its acknowledge synchronizer"

# Inputs that the function does not read
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "every access is a single word, so SEQ is taken as NONSEQ and BUSY as IDLE, and bit 1 alone marks an active transfer"

# The row tag bits of rfl_data (126 to 120) and rfl_tag bits 31 to 27 are
# stored in the refill queue, and the structure check has found them read
# since every port has a buffer (run kvt-33), although the function ignores
# them; only the bits that no cell reads stay listed
[[allow]]
what   = "unread_input"
names  = ["rfl_tag[26]", "rfl_tag[25]"]
reason = "the interface ignores refill tag bits above 24, since command tag, space and bucket fill bits 24 to 0"
