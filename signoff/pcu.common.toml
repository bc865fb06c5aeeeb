# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

# TEST INSERTION

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, stitched by placement after global placement, and the clk_core chains are made again by clock leaf after the clock tree"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
reason = "request level from clk_reg, synchronized in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_level"]
reason = "acknowledge level from clk_core, synchronized in the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cmd_write", "u_reg_port.cmd_addr", "u_reg_port.cmd_wdata"]
reason = "command fields are held while the request level is high and read behind its synchronized copy"

[[crossing]]
scheme = "qualified"
from = ["u_config.rsp_rdata"]
reason = "read data is held while the acknowledge level is high and loaded behind its synchronized copy"

# POWER FEED
# The chip's micro-bump array has a 40 um pitch, with VDD and VSS bumps alternating in a
# checkerboard. Two rows cross the block, at y = 13 and 53 um, so each rail has a bump every
# 80 um along a row, the rows offset by 40 um. Each 16 um bump pad covers two or three M9
# straps of its net and feeds each of them at three points, 6 um apart, across the pad.

[power]
sources.VDD = [
  ["M9", 5.88, 7.0], ["M9", 5.88, 13.0], ["M9", 5.88, 19.0],
  ["M9", 12.28, 7.0], ["M9", 12.28, 13.0], ["M9", 12.28, 19.0],
  ["M9", 44.28, 47.0], ["M9", 44.28, 53.0], ["M9", 44.28, 59.0],
  ["M9", 50.68, 47.0], ["M9", 50.68, 53.0], ["M9", 50.68, 59.0],
  ["M9", 82.68, 7.0], ["M9", 82.68, 13.0], ["M9", 82.68, 19.0],
  ["M9", 89.08, 7.0], ["M9", 89.08, 13.0], ["M9", 89.08, 19.0],
  ["M9", 121.08, 47.0], ["M9", 121.08, 53.0], ["M9", 121.08, 59.0],
  ["M9", 127.48, 47.0], ["M9", 127.48, 53.0], ["M9", 127.48, 59.0],
  ["M9", 133.88, 47.0], ["M9", 133.88, 53.0], ["M9", 133.88, 59.0],
  ["M9", 165.88, 7.0], ["M9", 165.88, 13.0], ["M9", 165.88, 19.0],
  ["M9", 172.28, 7.0], ["M9", 172.28, 13.0], ["M9", 172.28, 19.0],
  ["M9", 204.28, 47.0], ["M9", 204.28, 53.0], ["M9", 204.28, 59.0],
  ["M9", 210.68, 47.0], ["M9", 210.68, 53.0], ["M9", 210.68, 59.0],
  ["M9", 242.68, 7.0], ["M9", 242.68, 13.0], ["M9", 242.68, 19.0],
  ["M9", 249.08, 7.0], ["M9", 249.08, 13.0], ["M9", 249.08, 19.0],
  ["M9", 281.08, 47.0], ["M9", 281.08, 53.0], ["M9", 281.08, 59.0],
  ["M9", 287.48, 47.0], ["M9", 287.48, 53.0], ["M9", 287.48, 59.0],
  ["M9", 293.88, 47.0], ["M9", 293.88, 53.0], ["M9", 293.88, 59.0],
  ["M9", 325.88, 7.0], ["M9", 325.88, 13.0], ["M9", 325.88, 19.0],
  ["M9", 332.28, 7.0], ["M9", 332.28, 13.0], ["M9", 332.28, 19.0],
]
sources.VSS = [
  ["M9", 2.68, 47.0], ["M9", 2.68, 53.0], ["M9", 2.68, 59.0],
  ["M9", 9.08, 47.0], ["M9", 9.08, 53.0], ["M9", 9.08, 59.0],
  ["M9", 41.08, 7.0], ["M9", 41.08, 13.0], ["M9", 41.08, 19.0],
  ["M9", 47.48, 7.0], ["M9", 47.48, 13.0], ["M9", 47.48, 19.0],
  ["M9", 53.88, 7.0], ["M9", 53.88, 13.0], ["M9", 53.88, 19.0],
  ["M9", 85.88, 47.0], ["M9", 85.88, 53.0], ["M9", 85.88, 59.0],
  ["M9", 92.28, 47.0], ["M9", 92.28, 53.0], ["M9", 92.28, 59.0],
  ["M9", 124.28, 7.0], ["M9", 124.28, 13.0], ["M9", 124.28, 19.0],
  ["M9", 130.68, 7.0], ["M9", 130.68, 13.0], ["M9", 130.68, 19.0],
  ["M9", 162.68, 47.0], ["M9", 162.68, 53.0], ["M9", 162.68, 59.0],
  ["M9", 169.08, 47.0], ["M9", 169.08, 53.0], ["M9", 169.08, 59.0],
  ["M9", 201.08, 7.0], ["M9", 201.08, 13.0], ["M9", 201.08, 19.0],
  ["M9", 207.48, 7.0], ["M9", 207.48, 13.0], ["M9", 207.48, 19.0],
  ["M9", 213.88, 7.0], ["M9", 213.88, 13.0], ["M9", 213.88, 19.0],
  ["M9", 245.88, 47.0], ["M9", 245.88, 53.0], ["M9", 245.88, 59.0],
  ["M9", 252.28, 47.0], ["M9", 252.28, 53.0], ["M9", 252.28, 59.0],
  ["M9", 284.28, 7.0], ["M9", 284.28, 13.0], ["M9", 284.28, 19.0],
  ["M9", 290.68, 7.0], ["M9", 290.68, 13.0], ["M9", 290.68, 19.0],
  ["M9", 322.68, 47.0], ["M9", 322.68, 53.0], ["M9", 322.68, 59.0],
  ["M9", 329.08, 47.0], ["M9", 329.08, 53.0], ["M9", 329.08, 59.0],
]
