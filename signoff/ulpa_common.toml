# Settings that every configuration of the design takes: the macro, allowed
# structures, modes, crossings, scan and coverage exclusions

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["sdu_empty"]
reason = "the SDU stream's empty count on the last beat follows from sdu_length, which ingress reads instead (interface specification, SDU stream)"

[[mode]]
name = "func"
sdc = ["constraints/ulpa_func.sdc", "constraints/ulpa_grant_latency.sdc"]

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

[[coverage.exclude]]
module = "ulpa_context"
text = ["lcg_bytes[g] = (lcg_total[g][19:16] != '0) ? 16'hFFFF"]
reason = "staging holds 2,048 lines of 16 bytes and the rings of different channels must not overlap, so the buffered bytes of all channels together stay at or below 32,768 and never reach the 65,535 limit"

[[coverage.exclude]]
module = "ulpa_context"
text = ["assign bj_floor = ($signed(commit_bj) < -25'sd1048576)"]
reason = "Bj reaches its floor of -2^20 only after a channel has sent more than 2^20 bytes beyond its PBR income, over 65,000 cycles of output at 16 bytes a cycle, about three times our longest run, which the gate-level and mutant checks would repeat many times"

[[coverage.exclude]]
module = "ulpa_trimmer"
text = ["count[20] ? 20'hFFFFF : count[19:0]"]
reason = "the poll byte count saturates only after more than 2^20 bytes of one channel leave without a poll, over 65,000 cycles of output at 16 bytes a cycle, about three times our longest run, which the gate-level and mutant checks would repeat many times"

[[coverage.exclude]]
module = "ulpa_status"
text = ["owed_kept = (owed == 16'hFFFF) ? owed : owed + 16'd1;"]
reason = "the count of owed status packets saturates only after 65,535 grants are trimmed with no cycle free for a status beat in between, a defensive limit that needs some 90,000 cycles of back-to-back grants, four times our longest run"

[[coverage.exclude]]
module = "ulpa_context"
text = ["table_committed <= ({1'b0, table_committed} + {1'b0, table_commit_now} > 4'd4) ? 3'd4"]
reason = "the saturation needs commits of one channel adding up to more than four PDUs during the three cycles of that channel's own table fetch; a channel is read again only after its last commit has applied, and no run brought two such commits that close, so this is kept as a guard"
