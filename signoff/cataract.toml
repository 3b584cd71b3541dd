include = "signoff/cataract.limits.toml"
design = "design.json"

# cfg_clk is divided outside from the source of core_clk and rises with every other core_clk edge
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/cataract/synth.v"
def = "build/cataract/final.def"
gds = "build/cataract/final.gds"


[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the platform ships no model of the block buffer macro
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer; scan mode holds the synchronized reset off"

# AXI4-Lite answers every transfer with OKAY
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite transfer is answered OKAY, so both response codes are tied to zero"

# registers are word-aligned and narrower than the data bus
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "address bits 1:0 select a byte within a 32-bit register, and data and strobe bits above the widest register (12 bits) are not stored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# One bump of each rail every 43.2 um across and 50 um along the M9 straps, the two rails staggered by 25 um,
# with three feed points on the strap under each 16 um pad, where the pad lies over the core
# feed points: written by flow/feed_points.py from the final DEF, do not edit by hand
sources.VDD = [
  ["M9", 11.16, 23.0], ["M9", 11.16, 30.0], ["M9", 11.16, 37.0], ["M9", 11.16, 73.0], ["M9", 11.16, 80.0], ["M9", 11.16, 87.0],
  ["M9", 11.16, 123.0], ["M9", 11.16, 130.0], ["M9", 11.16, 137.0], ["M9", 11.16, 173.0], ["M9", 11.16, 180.0], ["M9", 11.16, 187.0],
  ["M9", 11.16, 223.0], ["M9", 11.16, 230.0], ["M9", 11.16, 237.0], ["M9", 11.16, 273.0], ["M9", 11.16, 280.0], ["M9", 11.16, 287.0],
  ["M9", 54.36, 23.0], ["M9", 54.36, 30.0], ["M9", 54.36, 37.0], ["M9", 54.36, 73.0], ["M9", 54.36, 80.0], ["M9", 54.36, 87.0],
  ["M9", 54.36, 123.0], ["M9", 54.36, 130.0], ["M9", 54.36, 137.0], ["M9", 54.36, 173.0], ["M9", 54.36, 180.0], ["M9", 54.36, 187.0],
  ["M9", 54.36, 223.0], ["M9", 54.36, 230.0], ["M9", 54.36, 237.0], ["M9", 54.36, 273.0], ["M9", 54.36, 280.0], ["M9", 54.36, 287.0],
  ["M9", 97.56, 23.0], ["M9", 97.56, 30.0], ["M9", 97.56, 37.0], ["M9", 97.56, 73.0], ["M9", 97.56, 80.0], ["M9", 97.56, 87.0],
  ["M9", 97.56, 123.0], ["M9", 97.56, 130.0], ["M9", 97.56, 137.0], ["M9", 97.56, 173.0], ["M9", 97.56, 180.0], ["M9", 97.56, 187.0],
  ["M9", 97.56, 223.0], ["M9", 97.56, 230.0], ["M9", 97.56, 237.0], ["M9", 97.56, 273.0], ["M9", 97.56, 280.0], ["M9", 97.56, 287.0],
  ["M9", 140.76, 23.0], ["M9", 140.76, 30.0], ["M9", 140.76, 37.0], ["M9", 140.76, 73.0], ["M9", 140.76, 80.0], ["M9", 140.76, 87.0],
  ["M9", 140.76, 123.0], ["M9", 140.76, 130.0], ["M9", 140.76, 137.0], ["M9", 140.76, 173.0], ["M9", 140.76, 180.0], ["M9", 140.76, 187.0],
  ["M9", 140.76, 223.0], ["M9", 140.76, 230.0], ["M9", 140.76, 237.0], ["M9", 140.76, 273.0], ["M9", 140.76, 280.0], ["M9", 140.76, 287.0],
  ["M9", 162.36, 23.0], ["M9", 162.36, 30.0], ["M9", 162.36, 37.0], ["M9", 162.36, 73.0], ["M9", 162.36, 80.0], ["M9", 162.36, 87.0],
  ["M9", 162.36, 123.0], ["M9", 162.36, 130.0], ["M9", 162.36, 137.0], ["M9", 162.36, 173.0], ["M9", 162.36, 180.0], ["M9", 162.36, 187.0],
  ["M9", 162.36, 223.0], ["M9", 162.36, 230.0], ["M9", 162.36, 237.0], ["M9", 162.36, 273.0], ["M9", 162.36, 280.0], ["M9", 162.36, 287.0],
]
sources.VSS = [
  ["M9", 7.56, 48.0], ["M9", 7.56, 55.0], ["M9", 7.56, 62.0], ["M9", 7.56, 98.0], ["M9", 7.56, 105.0], ["M9", 7.56, 112.0],
  ["M9", 7.56, 148.0], ["M9", 7.56, 155.0], ["M9", 7.56, 162.0], ["M9", 7.56, 198.0], ["M9", 7.56, 205.0], ["M9", 7.56, 212.0],
  ["M9", 7.56, 248.0], ["M9", 7.56, 255.0], ["M9", 7.56, 262.0], ["M9", 50.76, 48.0], ["M9", 50.76, 55.0], ["M9", 50.76, 62.0],
  ["M9", 50.76, 98.0], ["M9", 50.76, 105.0], ["M9", 50.76, 112.0], ["M9", 50.76, 148.0], ["M9", 50.76, 155.0], ["M9", 50.76, 162.0],
  ["M9", 50.76, 198.0], ["M9", 50.76, 205.0], ["M9", 50.76, 212.0], ["M9", 50.76, 248.0], ["M9", 50.76, 255.0], ["M9", 50.76, 262.0],
  ["M9", 93.96, 48.0], ["M9", 93.96, 55.0], ["M9", 93.96, 62.0], ["M9", 93.96, 98.0], ["M9", 93.96, 105.0], ["M9", 93.96, 112.0],
  ["M9", 93.96, 148.0], ["M9", 93.96, 155.0], ["M9", 93.96, 162.0], ["M9", 93.96, 198.0], ["M9", 93.96, 205.0], ["M9", 93.96, 212.0],
  ["M9", 93.96, 248.0], ["M9", 93.96, 255.0], ["M9", 93.96, 262.0], ["M9", 137.16, 48.0], ["M9", 137.16, 55.0], ["M9", 137.16, 62.0],
  ["M9", 137.16, 98.0], ["M9", 137.16, 105.0], ["M9", 137.16, 112.0], ["M9", 137.16, 148.0], ["M9", 137.16, 155.0], ["M9", 137.16, 162.0],
  ["M9", 137.16, 198.0], ["M9", 137.16, 205.0], ["M9", 137.16, 212.0], ["M9", 137.16, 248.0], ["M9", 137.16, 255.0], ["M9", 137.16, 262.0],
  ["M9", 180.36, 48.0], ["M9", 180.36, 55.0], ["M9", 180.36, 62.0], ["M9", 180.36, 98.0], ["M9", 180.36, 105.0], ["M9", 180.36, 112.0],
  ["M9", 180.36, 148.0], ["M9", 180.36, 155.0], ["M9", 180.36, 162.0], ["M9", 180.36, 198.0], ["M9", 180.36, 205.0], ["M9", 180.36, 212.0],
  ["M9", 180.36, 248.0], ["M9", 180.36, 255.0], ["M9", 180.36, 262.0],
]
# end of feed points
