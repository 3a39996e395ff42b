# =============================================================================
# bis.toml    Sign-off configuration of the bis block
# =============================================================================

include = "signoff/bis.limits.toml"
design  = "design.json"

# The layout's build folder; a trial layout is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bis.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bis_func.sdc"]
vars = { CLK_PERIOD_PS = "1111.0" }   # 900 MHz grade

[[mode]]
name = "shift"
sdc  = ["constraints/bis_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit ships no model that fits these views, so our own stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["link_ack_data[10]", "link_ack_data[11]", "link_ack_data[12]", "link_ack_data[13]", "link_ack_data[14]", "link_ack_data[15]", "link_ack_data[16]", "link_ack_data[17]", "link_ack_data[18]", "link_ack_data[19]", "link_ack_data[20]", "link_ack_data[21]", "link_ack_data[22]", "link_ack_data[23]", "link_ack_data[24]", "link_ack_data[25]", "link_ack_data[26]", "link_ack_data[27]", "link_ack_data[28]", "link_ack_data[29]", "link_ack_data[30]", "link_ack_data[31]"]
reason = "reserved bits of the acknowledgement word, ignored by the interface specification"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_main.first_stage", "u_reset_sync_main.second_stage"]
modes  = ["func"]
reason = "main reset pin, asserted asynchronously and released through bis_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_sync_ring.first_stage", "u_reset_sync_ring.second_stage"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through bis_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.inject_request", "u_config.inject_acknowledge", "u_config.status_request", "u_config.status_acknowledge"]
reason = "request and acknowledge of the two toggle handshakes between ring_clk and clk, each through a two-flop bis_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config.inject_hold"]
to     = ["u_config.inject_main"]
reason = "INJECT is held in the ring domain while its request crosses, and captured only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_config.status_hold"]
to     = ["u_config.corrected", "u_config.protocol_errors", "u_config.state", "u_config.uncorr_log"]
reason = "status words are held in the main domain while the request crosses, and captured only while the synchronized request differs from the acknowledge"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each planted fault goes onto the copy's RTL, and the bench must fail on it.
[[fault]]
name  = "flag_cleared_by_main_reset"
build = "patch -p1 < tests/cases/rev1_flag_main_reset.patch"
fails = "bench"

[[fault]]
name  = "flag_set_by_inject_write"
build = "patch -p1 < tests/cases/rev1_flag_other_address.patch"
fails = "bench"

[[fault]]
name  = "request_ahead_of_recall_done"
build = "patch -p1 < tests/cases/recall_done_order.patch"
fails = "bench"

[[fault]]
name  = "completion_waits_for_gap"
build = "patch -p1 < tests/cases/completion_wait.patch"
fails = "bench"

[[fault]]
name  = "claim_takes_the_last_slot"
build = "patch -p1 < tests/cases/claim_credit.patch"
fails = "bench"

[[fault]]
name  = "walker_keeps_turn_after_last_line"
build = "patch -p1 < tests/cases/walker_turn.patch"
fails = "bench"
