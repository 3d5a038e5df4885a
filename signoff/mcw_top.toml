# ----------------------------------------------------------------------------
# mcw_top.toml : sign-off configuration of the top
# ----------------------------------------------------------------------------

include = ["signoff/mcw_top.limits.toml", "signoff/mcw_top.bumps.toml"]
design  = "design.json"

# The layouts under judgement; a trial database is read with -D top_build=FOLDER
# and another partition with -D part_build=FOLDER
[vars]
top_build  = "build/mcw_top"
part_build = "build/mcw_part_ir_eco"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/6_final.odb"
gds   = "$top_build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcw_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcw_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bump feed points that the power grid script writes from the grid it
# builds, committed beside this file and held equal to the built copy
[[rebuilt]]
committed = "signoff/mcw_top.bumps.toml"
built     = "$top_build/bumps.toml"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The top's database holds the partition's abstract without its M6
# obstruction, which routing blockages of least-width metal over each
# partition stand for, so that M7 keeps its whole capacity over the rows
# (flow/mcw_top/setup.tcl writes it). The merged GDS carries the
# partition's own M6.
[[macro]]
name = "mcw_part"
lef  = "$top_build/mcw_part_routing.lef"
gds  = "$part_build/6_final.gds"
lib  = { slow = "$part_build/views/mcw_part_slow.lib", typical = "$part_build/views/mcw_part_typical.lib", fast = "$part_build/views/mcw_part_fast.lib" }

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
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_mgmt.request_reg", "u_reg_core.acknowledge_reg"]
reason = "four-phase level handshake of the register port: the request and the acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_mgmt.request_we_reg", "u_reg_mgmt.request_addr[*]_reg", "u_reg_mgmt.request_wdata[*]_reg", "u_reg_core.read_data[*]_reg"]
reason = "command and read data of the register port's handshake: loaded before the request rises or the acknowledge rises, held until the handshake ends, and taken under the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_part*.infl_valid"]
reason = "the partition's in-flight valid is reset to 1 and loaded with 1 in every cycle, so it never changes; the partition's view gives it no timing arc"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
reason = "scan data, timed only in shift mode; in functional mode the partitions' scan multiplexers select their functional data"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "mcw_top_reg_core"
text   = ["default: begin"]
reason = "the state register is only ever loaded with IDLE, ISSUE or WAIT, so the fourth code never occurs"

[[coverage.exclude]]
module = "mcw_top_reg_core"
text   = ["default: top_rdata"]
reason = "the case is decoded only under top_hit, which limits the offset to the five top registers"

[[coverage.exclude]]
module = "mcw_part_free_list"
text   = ["if ({1'b0, read_count} > read_room)"]
reason = "ring writes stop at the row end and the head queue has more than one free place only once the read has caught up with the write slot, so the read never wants more than the row holds; the k-induction proof of make proofs (model/proofs), with pops only of a valid head and at most 256 entries held, shows that no reachable state takes it"
