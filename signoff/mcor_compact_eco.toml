include = "signoff/mcor_compact.limits.toml"
design = "build/compact_eco/design.json"

# Folders of the ECO's layout and of the kit update's extraction rules
[vars]
layout = "build/compact_eco/route"
rules = "build/kit_update"

[files]
synth = "build/compact_eco/synth/mcor.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Corners on the updated extraction rules
[[corner]]
name = "ss_100C_1v60"
rcx = "$rules/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "$rules/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "$rules/rules.openrcx.sky130A.min.calibre"

# The change of function is carried in metal on the derivative's final
# database. Every base cell keeps its master and place, and the layers listed
# under layers keep their wires, vias and fill, so only wires and vias on met1
# to met4 (mcon, via, via2, via3) may change. The four spare flops that take
# the sequence number join the clock tree. Which clusters' flops the layout
# ECO binds follows the derivative's placement (spare01 to spare03 on one
# database, spare08 on another), so except names the spare flops by pattern;
# no other cell of the tree may change.
[frozen]
start = "build/compact/route/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["li1", "via4", "met5"]
except = ["spare*_sdfrtp_1_*"]
reason = "metal-only change of function on spare cells of the compact derivative"

# The run-time LEFs add the antenna gate area that the kit's LEFs leave out
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the locked budgets leave open
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "m_res_*"
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after detailed placement; the RTL leaves scan_in open and ties scan_out low"

# Crossings
# FIFO pointers and the flush handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_gray", "u_fifo_read.read_gray", "u_ingest.flush_request", "u_fifo_read.flush_ack"]
reason = "Gray-coded FIFO pointers and the flush request and acknowledge levels, each through a two-flop synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_ingest.g_word[*].word"]
to = ["u_fifo_read.beat_data", "u_fifo_read.beat_last"]
reason = "A storage word is read only after the synchronized write pointer has passed it, and is not written again before the synchronized read pointer has passed it"

# The fab reset closes tready at once
[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_ingest.s_axis_tready"]
modes = ["func"]
reason = "rst_fab_n clears the tready register asynchronously, so the port takes no beat during the reset. Ingest holds every beat that it takes for two cycles beside a two-flop sample of the tready register, and writes it only if the register was high at the edge that took it, so a beat taken by the internal copy of tready after rst_fab_n fell changes no state. At its release the flush sequence, held by the synchronized fab reset and then waiting for the acknowledge, keeps the register's input low, so the release cannot change it"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"

# The kit's SRAM views set a 0.04 ns slew limit on the address and mask
# inputs that no cell of the kit meets; they are held to the SDC's 1.0 ns
[[timing.macro_pin]]
name = ["u_sign*.u_macro/addr0*", "u_sign*.u_macro/addr1*", "u_sign*.u_macro/wmask0*",
        "u_gray*.u_macro/addr0*", "u_gray*.u_macro/addr1*", "u_gray*.u_macro/wmask0*",
        "u_template*.u_macro/addr0*", "u_template*.u_macro/addr1*", "u_template*.u_macro/wmask0*",
        "u_record.u_macro/addr0*", "u_record.u_macro/addr1*", "u_record.u_macro/wmask0*"]
reason = "the kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no standard cell meets"

# Synthesis infers memories for small register arrays and merges their words
# into wider ones, so those registers change names and bit order
[[retimed]]
registers = ["u_fine.pixel_square*", "u_fine.product*", "u_fine.pixel_sum*", "u_fine.square_sum*",
             "u_parser.square*", "u_peak.centre*", "u_peak.entry*", "u_peak.left*", "u_peak.right*"]
reason = "Yosys maps these register arrays as memories and merges their words into wider ones, so the registers' names and bit order differ from the RTL's"
