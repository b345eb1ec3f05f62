# What the configurations of releases 1.0 and 1.1 and of the 1.6 GHz grade share: the bank's
# model, the ports that the locked limits leave open, the lockup latch, the inserted scan and
# the crossings. Each configuration includes this file after its limits.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# PORTS
# The kit's two-drive buffer at every input and a 4 fF load on every output.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift times every data port against the tester's clock.
[[timing.port]]
name = ["in_*", "ph_*", "out_ready", "ring_in", "ring_en", "ring_upd"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["out_valid", "out_data*", "out_channel*", "out_gate*", "out_lag*", "ring_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# In function the chains stay stitched. Chain 0 starts in the ring domain.
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.267]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch that hands scan chain 0 from the ring clock to the core clock; transparent only in shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the layout flow; function mode holds scan_en at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_fifo.read_gray", "u_ring.u_config_fifo.write_gray", "u_ring.u_status_sync.request", "u_ring.u_status_sync.u_request_sync.toggle_taken"]
reason = "Gray pointers of the config FIFO and the toggles of the status handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage", "u_rst_sync.second_stage"]
modes = ["func"]
reason = "core reset synchronizer: asynchronous assertion, release through two flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset.first_stage", "u_ring.u_ring_reset.second_stage"]
modes = ["func"]
reason = "ring reset synchronizer: asynchronous assertion, release through two flops"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_core_reset_to_ring.second_stage", "u_ring.u_ring_reset.second_stage", "u_ring.u_ring_reset_to_core.second_stage", "u_rst_sync.second_stage"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer without asynchronous clear, so it acts on that domain's clock edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.status_copy"]
reason = "the status word is held still from its request toggle until the acknowledge, and the ring captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_fifo.storage"]
to = ["u_ring.cfg_clear", "u_ring.cfg_word"]
reason = "a FIFO word is written before its Gray pointer moves and is read only once the synchronized pointer shows it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_stage", "u_ring.u_core_reset_local.first_stage", "u_ring.u_core_reset_to_ring.first_stage"]
modes = ["func"]
reason = "the assertion passes the core synchronizer's asynchronous clear by design; these flops take it as data at their next edge while rst_n stays low for at least 4 ring periods, and the release comes only through the synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the assertion passes the ring synchronizer's asynchronous clear by design; ring-domain flops and the core's synchronizer take it as data at their next edge while ring_rst_n stays low for at least 4 ring periods, and the release comes only through the synchronizer"
