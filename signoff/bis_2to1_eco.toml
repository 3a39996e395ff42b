# =============================================================================
# bis_2to1_eco.toml    Metal revision trial of the 2:1 derivative
# =============================================================================

# The trial raises the derivative's metal revision by one on its routed
# layout, as a metal-only ECO. bis_2to1.toml sets [files], which an including
# file could not change, so its modes, macros, scan, allows and crossings are
# repeated here. The design file is the trial's, whose sources and bench are
# the derivative's copies with the trial's patches.
include = "signoff/bis_2to1.limits.toml"
design  = "build/eco/2to1_next/design.json"
name    = "bis_2to1-next-trial"

[vars]
base = "build/2to1"

[files]
synth = "build/eco/2to1_next/synth/bis.v"
def   = "build/eco/2to1_next/eco.def"
gds   = "build/eco/2to1_next/eco.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the trial changes metal only, as revision 1 of the strip did. Every cell of the derivative, fill included, stays where it is, and the two tie swaps are routed on M2 to M4 with V1 to V3, so every mask from V4 up is the base's. New V1 vias land inside M1 pin shapes, which this check counts as changes of M1, so M1 is held by the mask comparison instead"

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
