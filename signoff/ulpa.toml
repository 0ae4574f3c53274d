include = "signoff/ulpa.limits.toml"
design = "design.json"

[files]
synth = "build/ulpa/synth/ulpa.v"
def = "build/ulpa/layout/final.def"
gds = "build/ulpa/layout/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ulpa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulpa_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_grant_n"]
to = ["u_core_reset.stage1", "u_grant_reset.stage1"]
reason = "asynchronous reset pins, each read only by the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_grant_cdc.write_gray", "u_grant_cdc.read_gray"]
gated_by = ["u_grant_cdc.u_request_sync.stage2", "u_grant_cdc.read_blocked"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer into the reading domain; the synchronizers are cleared only by the FIFO clear handshake, while the writing side is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_grant_cdc.clear_request", "u_grant_cdc.clear_ack", "u_grant_cdc.flush_request"]
reason = "level signals of the FIFO clear handshake, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_grant_cdc.entry"]
reason = "FIFO entries, read in the core domain only once the synchronized write pointer covers them"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held for the whole of a mode and never switched during operation"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
