# SSU ECO revision sign-off configuration
include = "signoff/ssu.limits.toml"
design = "$eco_dir/src/design.json"
patience = 4

# build folders of the ECO and of the base it starts from
[vars]
eco_dir = "build/ssu_eco"
base_dir = "build/ssu"

[files]
synth = "$eco_dir/synth.v"
odb = "$eco_dir/final.odb"
gds = "$eco_dir/final.gds"

# unchanged from the base revision's database
# V7 to M9 carry only the supply mesh, so freezing them freezes the grid above M7.
[frozen]
start = "$base_dir/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# size of the change on the base database
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/ssu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_shift.sdc"]

# kit memories; the 128x64 ships no model
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# Static drop on both rails at the slow corner, whose supply is the core's 0.63 V
[power]
corner = "SS"

# code that no input reaches
[[coverage.exclude]]
module = "ssu_apb"
text = ["default: core_rdata = 32'd0;"]
reason = "the core address is the APB word less 4, taken only for words 4 to 8, so it never exceeds 4"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after global placement"

# inputs that the logic does not need
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes each transfer at the end of its setup phase, because an APB master always follows a setup phase with the access phase of the same transfer and holds address, direction and data until the slave is ready (SSU interface, Transfers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# reserved fields of the result and descriptor words
[[allow]]
what = "constant_output"
names = ["res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]", "res_data[32]", "res_data[33]", "res_data[34]", "res_data[35]", "res_data[36]", "res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "dsc_data[0]", "dsc_data[1]", "dsc_data[2]", "dsc_data[3]", "dsc_data[4]"]
reason = "bits 55 to 24 of a result word and bits 4 to 0 of a descriptor are zero in every word"

# resets, each through a two-flop reset synchroniser in every domain that it clears
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n", "presetn"]
reason = "outside pins, asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["u_apb.link_rst_n_reg"]
reason = "the handshake's combined reset, from a pclk flop, is resynchronised into clk"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_handshake.request_toggle_reg", "u_apb.u_handshake.acknowledge_toggle_reg"]
reason = "request and acknowledge toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_handshake.hold_addr*", "u_apb.u_handshake.hold_write_reg", "u_apb.u_handshake.hold_wdata*"]
reason = "access address, direction and data, held from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_handshake.read_hold*"]
reason = "read data, held from before the acknowledge toggle until the next request"
