include = "signoff/lwaftr_top.limits.toml"
design = "designs/lwaftr_top.json"

[files]
synth = "build/top/1_2_yosys.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lwaftr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lwaftr_top_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The kit's own model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "lwaftr_bank"
lef = "views/lwaftr_bank/lwaftr_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "views/lwaftr_bank/lwaftr_bank_SS.lib", typical = "views/lwaftr_bank/lwaftr_bank_TT.lib", fast = "views/lwaftr_bank/lwaftr_bank_FF.lib" }

# The committed bank views against those of the routed bank
[[rebuilt]]
committed = "views/lwaftr_bank/lwaftr_bank.lef"
built = "build/bank/lwaftr_bank.lef"

[[rebuilt]]
committed = "views/lwaftr_bank/lwaftr_bank_SS.lib"
built = "build/bank/lwaftr_bank_SS.lib"

[[rebuilt]]
committed = "views/lwaftr_bank/lwaftr_bank_TT.lib"
built = "build/bank/lwaftr_bank_TT.lib"

[[rebuilt]]
committed = "views/lwaftr_bank/lwaftr_bank_FF.lib"
built = "build/bank/lwaftr_bank_FF.lib"

# Each top chain reaches a bank's even chain through the top's own flops, not
# straight from scan_in as in the RTL. The banks ignore scan_in while scan_en
# is low, so those 16 pins are held at 0 in the comparison.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in[0]" = 0, "u_bank*/scan_in[2]" = 0, "u_bank*/scan_in[4]" = 0, "u_bank*/scan_in[6]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are scan-replaced at the floorplan and the top's flops are stitched into the chains after global placement, ahead of the banks' even chains"

# The chip's bumps. Each rail has its own 50 um lattice, the two lattices
# offset by 25 um in both axes. A bump is a 16 um pad, fed at three points on
# each M9 strap of its rail that lies under it.
[power]
sources.VDD = [
  ["M9", 25.97, 19.0], ["M9", 25.97, 25.0], ["M9", 25.97, 31.0], ["M9", 25.97, 69.0], ["M9", 25.97, 75.0], ["M9", 25.97, 81.0],
  ["M9", 25.97, 119.0], ["M9", 25.97, 125.0], ["M9", 25.97, 131.0], ["M9", 25.97, 169.0], ["M9", 25.97, 175.0], ["M9", 25.97, 181.0],
  ["M9", 25.97, 219.0], ["M9", 25.97, 225.0], ["M9", 25.97, 231.0], ["M9", 25.97, 269.0], ["M9", 25.97, 275.0], ["M9", 25.97, 281.0],
  ["M9", 25.97, 319.0], ["M9", 25.97, 325.0], ["M9", 25.97, 331.0], ["M9", 75.97, 19.0], ["M9", 75.97, 25.0], ["M9", 75.97, 31.0],
  ["M9", 75.97, 69.0], ["M9", 75.97, 75.0], ["M9", 75.97, 81.0], ["M9", 75.97, 119.0], ["M9", 75.97, 125.0], ["M9", 75.97, 131.0],
  ["M9", 75.97, 169.0], ["M9", 75.97, 175.0], ["M9", 75.97, 181.0], ["M9", 75.97, 219.0], ["M9", 75.97, 225.0], ["M9", 75.97, 231.0],
  ["M9", 75.97, 269.0], ["M9", 75.97, 275.0], ["M9", 75.97, 281.0], ["M9", 75.97, 319.0], ["M9", 75.97, 325.0], ["M9", 75.97, 331.0],
  ["M9", 125.97, 19.0], ["M9", 125.97, 25.0], ["M9", 125.97, 31.0], ["M9", 125.97, 69.0], ["M9", 125.97, 75.0], ["M9", 125.97, 81.0],
  ["M9", 125.97, 119.0], ["M9", 125.97, 125.0], ["M9", 125.97, 131.0], ["M9", 125.97, 169.0], ["M9", 125.97, 175.0], ["M9", 125.97, 181.0],
  ["M9", 125.97, 219.0], ["M9", 125.97, 225.0], ["M9", 125.97, 231.0], ["M9", 125.97, 269.0], ["M9", 125.97, 275.0], ["M9", 125.97, 281.0],
  ["M9", 125.97, 319.0], ["M9", 125.97, 325.0], ["M9", 125.97, 331.0], ["M9", 175.97, 19.0], ["M9", 175.97, 25.0], ["M9", 175.97, 31.0],
  ["M9", 175.97, 69.0], ["M9", 175.97, 75.0], ["M9", 175.97, 81.0], ["M9", 175.97, 119.0], ["M9", 175.97, 125.0], ["M9", 175.97, 131.0],
  ["M9", 175.97, 169.0], ["M9", 175.97, 175.0], ["M9", 175.97, 181.0], ["M9", 175.97, 219.0], ["M9", 175.97, 225.0], ["M9", 175.97, 231.0],
  ["M9", 175.97, 269.0], ["M9", 175.97, 275.0], ["M9", 175.97, 281.0], ["M9", 175.97, 319.0], ["M9", 175.97, 325.0], ["M9", 175.97, 331.0],
  ["M9", 225.97, 19.0], ["M9", 225.97, 25.0], ["M9", 225.97, 31.0], ["M9", 225.97, 69.0], ["M9", 225.97, 75.0], ["M9", 225.97, 81.0],
  ["M9", 225.97, 119.0], ["M9", 225.97, 125.0], ["M9", 225.97, 131.0], ["M9", 225.97, 169.0], ["M9", 225.97, 175.0], ["M9", 225.97, 181.0],
  ["M9", 225.97, 219.0], ["M9", 225.97, 225.0], ["M9", 225.97, 231.0], ["M9", 225.97, 269.0], ["M9", 225.97, 275.0], ["M9", 225.97, 281.0],
  ["M9", 225.97, 319.0], ["M9", 225.97, 325.0], ["M9", 225.97, 331.0], ["M9", 275.97, 19.0], ["M9", 275.97, 25.0], ["M9", 275.97, 31.0],
  ["M9", 275.97, 69.0], ["M9", 275.97, 75.0], ["M9", 275.97, 81.0], ["M9", 275.97, 119.0], ["M9", 275.97, 125.0], ["M9", 275.97, 131.0],
  ["M9", 275.97, 169.0], ["M9", 275.97, 175.0], ["M9", 275.97, 181.0], ["M9", 275.97, 219.0], ["M9", 275.97, 225.0], ["M9", 275.97, 231.0],
  ["M9", 275.97, 269.0], ["M9", 275.97, 275.0], ["M9", 275.97, 281.0], ["M9", 275.97, 319.0], ["M9", 275.97, 325.0], ["M9", 275.97, 331.0],
  ["M9", 325.97, 19.0], ["M9", 325.97, 25.0], ["M9", 325.97, 31.0], ["M9", 325.97, 69.0], ["M9", 325.97, 75.0], ["M9", 325.97, 81.0],
  ["M9", 325.97, 119.0], ["M9", 325.97, 125.0], ["M9", 325.97, 131.0], ["M9", 325.97, 169.0], ["M9", 325.97, 175.0], ["M9", 325.97, 181.0],
  ["M9", 325.97, 219.0], ["M9", 325.97, 225.0], ["M9", 325.97, 231.0], ["M9", 325.97, 269.0], ["M9", 325.97, 275.0], ["M9", 325.97, 281.0],
  ["M9", 325.97, 319.0], ["M9", 325.97, 325.0], ["M9", 325.97, 331.0],
]
sources.VSS = [
  ["M9", 52.77, 44.0], ["M9", 52.77, 50.0], ["M9", 52.77, 56.0], ["M9", 52.77, 94.0], ["M9", 52.77, 100.0], ["M9", 52.77, 106.0],
  ["M9", 52.77, 144.0], ["M9", 52.77, 150.0], ["M9", 52.77, 156.0], ["M9", 52.77, 194.0], ["M9", 52.77, 200.0], ["M9", 52.77, 206.0],
  ["M9", 52.77, 244.0], ["M9", 52.77, 250.0], ["M9", 52.77, 256.0], ["M9", 52.77, 294.0], ["M9", 52.77, 300.0], ["M9", 52.77, 306.0],
  ["M9", 52.77, 344.0], ["M9", 52.77, 350.0], ["M9", 52.77, 356.0], ["M9", 102.77, 44.0], ["M9", 102.77, 50.0], ["M9", 102.77, 56.0],
  ["M9", 102.77, 94.0], ["M9", 102.77, 100.0], ["M9", 102.77, 106.0], ["M9", 102.77, 144.0], ["M9", 102.77, 150.0], ["M9", 102.77, 156.0],
  ["M9", 102.77, 194.0], ["M9", 102.77, 200.0], ["M9", 102.77, 206.0], ["M9", 102.77, 244.0], ["M9", 102.77, 250.0], ["M9", 102.77, 256.0],
  ["M9", 102.77, 294.0], ["M9", 102.77, 300.0], ["M9", 102.77, 306.0], ["M9", 102.77, 344.0], ["M9", 102.77, 350.0], ["M9", 102.77, 356.0],
  ["M9", 152.77, 44.0], ["M9", 152.77, 50.0], ["M9", 152.77, 56.0], ["M9", 152.77, 94.0], ["M9", 152.77, 100.0], ["M9", 152.77, 106.0],
  ["M9", 152.77, 144.0], ["M9", 152.77, 150.0], ["M9", 152.77, 156.0], ["M9", 152.77, 194.0], ["M9", 152.77, 200.0], ["M9", 152.77, 206.0],
  ["M9", 152.77, 244.0], ["M9", 152.77, 250.0], ["M9", 152.77, 256.0], ["M9", 152.77, 294.0], ["M9", 152.77, 300.0], ["M9", 152.77, 306.0],
  ["M9", 152.77, 344.0], ["M9", 152.77, 350.0], ["M9", 152.77, 356.0], ["M9", 202.77, 44.0], ["M9", 202.77, 50.0], ["M9", 202.77, 56.0],
  ["M9", 202.77, 94.0], ["M9", 202.77, 100.0], ["M9", 202.77, 106.0], ["M9", 202.77, 144.0], ["M9", 202.77, 150.0], ["M9", 202.77, 156.0],
  ["M9", 202.77, 194.0], ["M9", 202.77, 200.0], ["M9", 202.77, 206.0], ["M9", 202.77, 244.0], ["M9", 202.77, 250.0], ["M9", 202.77, 256.0],
  ["M9", 202.77, 294.0], ["M9", 202.77, 300.0], ["M9", 202.77, 306.0], ["M9", 202.77, 344.0], ["M9", 202.77, 350.0], ["M9", 202.77, 356.0],
  ["M9", 252.77, 44.0], ["M9", 252.77, 50.0], ["M9", 252.77, 56.0], ["M9", 252.77, 94.0], ["M9", 252.77, 100.0], ["M9", 252.77, 106.0],
  ["M9", 252.77, 144.0], ["M9", 252.77, 150.0], ["M9", 252.77, 156.0], ["M9", 252.77, 194.0], ["M9", 252.77, 200.0], ["M9", 252.77, 206.0],
  ["M9", 252.77, 244.0], ["M9", 252.77, 250.0], ["M9", 252.77, 256.0], ["M9", 252.77, 294.0], ["M9", 252.77, 300.0], ["M9", 252.77, 306.0],
  ["M9", 252.77, 344.0], ["M9", 252.77, 350.0], ["M9", 252.77, 356.0], ["M9", 302.77, 44.0], ["M9", 302.77, 50.0], ["M9", 302.77, 56.0],
  ["M9", 302.77, 94.0], ["M9", 302.77, 100.0], ["M9", 302.77, 106.0], ["M9", 302.77, 144.0], ["M9", 302.77, 150.0], ["M9", 302.77, 156.0],
  ["M9", 302.77, 194.0], ["M9", 302.77, 200.0], ["M9", 302.77, 206.0], ["M9", 302.77, 244.0], ["M9", 302.77, 250.0], ["M9", 302.77, 256.0],
  ["M9", 302.77, 294.0], ["M9", 302.77, 300.0], ["M9", 302.77, 306.0], ["M9", 302.77, 344.0], ["M9", 302.77, 350.0], ["M9", 302.77, 356.0],
  ["M9", 352.77, 44.0], ["M9", 352.77, 50.0], ["M9", 352.77, 56.0], ["M9", 352.77, 94.0], ["M9", 352.77, 100.0], ["M9", 352.77, 106.0],
  ["M9", 352.77, 144.0], ["M9", 352.77, 150.0], ["M9", 352.77, 156.0], ["M9", 352.77, 194.0], ["M9", 352.77, 200.0], ["M9", 352.77, 206.0],
  ["M9", 352.77, 244.0], ["M9", 352.77, 250.0], ["M9", 352.77, 256.0], ["M9", 352.77, 294.0], ["M9", 352.77, 300.0], ["M9", 352.77, 306.0],
  ["M9", 352.77, 344.0], ["M9", 352.77, 350.0], ["M9", 352.77, 356.0],
]
