# ----------------------------------------------------------------------------
# mcw_part_ir_eco.toml : sign-off of the partition's IR ECO
# ----------------------------------------------------------------------------

include = ["signoff/mcw_part.limits.toml", "signoff/mcw_part.sources.toml"]
design  = "designs/mcw_part.json"

[files]
synth = "build/mcw_part/1_synth.v"
odb   = "build/mcw_part_ir_eco/6_final.odb"
gds   = "build/mcw_part_ir_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcw_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcw_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# The top's pin budget plus 100 ps of top-level wire and repeaters between
# the pin and the partition edge.

[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name     = "rdreq_*"
modes    = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name      = "rdata_*"
modes     = ["func"]
output_ns = [0.0, 0.570]

# Spine-side ports meet registers in the top, 0.5 ns away on either side.

[[timing.port]]
name      = ["desc_*", "epoch*", "gwm*", "infl_*", "rbus_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
optional  = true

[[timing.port]]
name       = ["scan_*", "test_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional   = true

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The partition is fed where the top's M7 straps land on its M6 pins, at the
# position with the fewest landings, so that its own drop includes the run
# along its M6 straps between landings. The top's grid script writes these
# points, and the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/mcw_part.sources.toml"
built     = "build/mcw_top/part_sources.toml"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Liberty copies without the placeholder clock and leakage power, so that
# power.macro_mw alone gives each macro's power.

[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "build/macros/fakeram_256x128.lib" }
model = ["macros/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["macros/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["macros/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
lib   = { typical = "build/macros/fakeram7_256x32.lib" }
model = ["macros/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; test_mode stays on its ports so that every level has the same test interface"

[[allow]]
what   = "constant_output"
names  = ["infl_valid"]
reason = "the in-flight term is valid in every cycle, through BIST too (design review, R18); the port stays so that the watermark tree treats partition and reader inputs alike"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "mcw_part_free_list"
text   = ["if ({1'b0, read_count} > read_room)"]
reason = "ring writes stop at the row end and the head queue has more than one free place only once the read has caught up with the write slot, so the read never wants more than the row holds; the k-induction proof of make proofs (model/proofs), with pops only of a valid head and at most 256 entries held, shows that no reachable state takes it"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/mcw_part/6_final.odb"
keep   = ["logic", "pins", "outline"]
reason = "the IR ECO adds power straps and vias to the signed-off partition and reroutes only the nets under them, and cells, ports and outline stay as they were"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The worst drop must fall below the closed database's 0.25257% (run PS12,
# fed at the top's landings on the partition views of the IR ECO), with
# setup and hold at least as good as there.
[[goal]]
figure = "ir_drop_pct"
max    = 0.2525

[[goal]]
figure = "setup_slack_ns"
min    = 0.014437

[[goal]]
figure = "hold_slack_ns"
min    = 0.0100
