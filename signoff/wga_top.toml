include = "signoff/wga_top.limits.toml"
design = "design.json"
patience = 4

# The tile's views and the top's build; CI points the libraries at the placed abstract
[vars]
top_build = "build/wga_top"
tile_lef = "build/wga_tile/views/wga_tile.lef"
tile_gds = "build/wga_tile/final.gds"
tile_slow_lib = "build/wga_tile/views/wga_tile_slow.lib"
tile_fast_lib = "build/wga_tile/views/wga_tile_fast.lib"
tile_typical_lib = "build/wga_tile/views/wga_tile_typical.lib"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

# Release 1.1's die, rows and pins (written by flow/top/frozen_start.py from that release's final
# database, commit 4a37809): the release 1.1 LEF is the published abstract, and the west budget
# rests on the feeder abutting those pins
[frozen]
start = "signoff/wga_top.start.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 adds spare cells and decaps and reroutes behind the published pins and outline"

# Feed points on M9 for each rail on a 20 um pitch over the whole outline, no point more than
# half a pitch from an edge, as the chip's grid above must reach the block. Written by
# flow/top/feed_points.py.
[power.sources]
VDD = [
  ["M9", 2.0, 2.8], ["M9", 22.0, 2.8], ["M9", 42.0, 2.8], ["M9", 62.0, 2.8], ["M9", 82.0, 2.8], ["M9", 102.0, 2.8], ["M9", 122.0, 2.8], ["M9", 142.0, 2.8], ["M9", 162.0, 2.8], ["M9", 182.0, 2.8], ["M9", 202.0, 2.8], ["M9", 222.0, 2.8], ["M9", 242.0, 2.8], ["M9", 262.0, 2.8], ["M9", 282.0, 2.8], ["M9", 302.0, 2.8], ["M9", 322.0, 2.8], ["M9", 342.0, 2.8], ["M9", 362.0, 2.8], ["M9", 382.0, 2.8], ["M9", 402.0, 2.8], ["M9", 422.0, 2.8], ["M9", 442.0, 2.8],
  ["M9", 2.0, 22.8], ["M9", 22.0, 22.8], ["M9", 42.0, 22.8], ["M9", 62.0, 22.8], ["M9", 82.0, 22.8], ["M9", 102.0, 22.8], ["M9", 122.0, 22.8], ["M9", 142.0, 22.8], ["M9", 162.0, 22.8], ["M9", 182.0, 22.8], ["M9", 202.0, 22.8], ["M9", 222.0, 22.8], ["M9", 242.0, 22.8], ["M9", 262.0, 22.8], ["M9", 282.0, 22.8], ["M9", 302.0, 22.8], ["M9", 322.0, 22.8], ["M9", 342.0, 22.8], ["M9", 362.0, 22.8], ["M9", 382.0, 22.8], ["M9", 402.0, 22.8], ["M9", 422.0, 22.8], ["M9", 442.0, 22.8],
  ["M9", 2.0, 42.8], ["M9", 22.0, 42.8], ["M9", 42.0, 42.8], ["M9", 62.0, 42.8], ["M9", 82.0, 42.8], ["M9", 102.0, 42.8], ["M9", 122.0, 42.8], ["M9", 142.0, 42.8], ["M9", 162.0, 42.8], ["M9", 182.0, 42.8], ["M9", 202.0, 42.8], ["M9", 222.0, 42.8], ["M9", 242.0, 42.8], ["M9", 262.0, 42.8], ["M9", 282.0, 42.8], ["M9", 302.0, 42.8], ["M9", 322.0, 42.8], ["M9", 342.0, 42.8], ["M9", 362.0, 42.8], ["M9", 382.0, 42.8], ["M9", 402.0, 42.8], ["M9", 422.0, 42.8], ["M9", 442.0, 42.8],
  ["M9", 2.0, 62.8], ["M9", 22.0, 62.8], ["M9", 42.0, 62.8], ["M9", 62.0, 62.8], ["M9", 82.0, 62.8], ["M9", 102.0, 62.8], ["M9", 122.0, 62.8], ["M9", 142.0, 62.8], ["M9", 162.0, 62.8], ["M9", 182.0, 62.8], ["M9", 202.0, 62.8], ["M9", 222.0, 62.8], ["M9", 242.0, 62.8], ["M9", 262.0, 62.8], ["M9", 282.0, 62.8], ["M9", 302.0, 62.8], ["M9", 322.0, 62.8], ["M9", 342.0, 62.8], ["M9", 362.0, 62.8], ["M9", 382.0, 62.8], ["M9", 402.0, 62.8], ["M9", 422.0, 62.8], ["M9", 442.0, 62.8],
  ["M9", 2.0, 82.8], ["M9", 22.0, 82.8], ["M9", 42.0, 82.8], ["M9", 62.0, 82.8], ["M9", 82.0, 82.8], ["M9", 102.0, 82.8], ["M9", 122.0, 82.8], ["M9", 142.0, 82.8], ["M9", 162.0, 82.8], ["M9", 182.0, 82.8], ["M9", 202.0, 82.8], ["M9", 222.0, 82.8], ["M9", 242.0, 82.8], ["M9", 262.0, 82.8], ["M9", 282.0, 82.8], ["M9", 302.0, 82.8], ["M9", 322.0, 82.8], ["M9", 342.0, 82.8], ["M9", 362.0, 82.8], ["M9", 382.0, 82.8], ["M9", 402.0, 82.8], ["M9", 422.0, 82.8], ["M9", 442.0, 82.8],
  ["M9", 2.0, 102.8], ["M9", 22.0, 102.8], ["M9", 42.0, 102.8], ["M9", 62.0, 102.8], ["M9", 82.0, 102.8], ["M9", 102.0, 102.8], ["M9", 122.0, 102.8], ["M9", 142.0, 102.8], ["M9", 162.0, 102.8], ["M9", 182.0, 102.8], ["M9", 202.0, 102.8], ["M9", 222.0, 102.8], ["M9", 242.0, 102.8], ["M9", 262.0, 102.8], ["M9", 282.0, 102.8], ["M9", 302.0, 102.8], ["M9", 322.0, 102.8], ["M9", 342.0, 102.8], ["M9", 362.0, 102.8], ["M9", 382.0, 102.8], ["M9", 402.0, 102.8], ["M9", 422.0, 102.8], ["M9", 442.0, 102.8],
  ["M9", 2.0, 122.8], ["M9", 22.0, 122.8], ["M9", 42.0, 122.8], ["M9", 62.0, 122.8], ["M9", 82.0, 122.8], ["M9", 102.0, 122.8], ["M9", 122.0, 122.8], ["M9", 142.0, 122.8], ["M9", 162.0, 122.8], ["M9", 182.0, 122.8], ["M9", 202.0, 122.8], ["M9", 222.0, 122.8], ["M9", 242.0, 122.8], ["M9", 262.0, 122.8], ["M9", 282.0, 122.8], ["M9", 302.0, 122.8], ["M9", 322.0, 122.8], ["M9", 342.0, 122.8], ["M9", 362.0, 122.8], ["M9", 382.0, 122.8], ["M9", 402.0, 122.8], ["M9", 422.0, 122.8], ["M9", 442.0, 122.8],
  ["M9", 2.0, 142.8], ["M9", 22.0, 142.8], ["M9", 42.0, 142.8], ["M9", 62.0, 142.8], ["M9", 82.0, 142.8], ["M9", 102.0, 142.8], ["M9", 122.0, 142.8], ["M9", 142.0, 142.8], ["M9", 162.0, 142.8], ["M9", 182.0, 142.8], ["M9", 202.0, 142.8], ["M9", 222.0, 142.8], ["M9", 242.0, 142.8], ["M9", 262.0, 142.8], ["M9", 282.0, 142.8], ["M9", 302.0, 142.8], ["M9", 322.0, 142.8], ["M9", 342.0, 142.8], ["M9", 362.0, 142.8], ["M9", 382.0, 142.8], ["M9", 402.0, 142.8], ["M9", 422.0, 142.8], ["M9", 442.0, 142.8],
  ["M9", 2.0, 162.8], ["M9", 22.0, 162.8], ["M9", 42.0, 162.8], ["M9", 62.0, 162.8], ["M9", 82.0, 162.8], ["M9", 102.0, 162.8], ["M9", 122.0, 162.8], ["M9", 142.0, 162.8], ["M9", 162.0, 162.8], ["M9", 182.0, 162.8], ["M9", 202.0, 162.8], ["M9", 222.0, 162.8], ["M9", 242.0, 162.8], ["M9", 262.0, 162.8], ["M9", 282.0, 162.8], ["M9", 302.0, 162.8], ["M9", 322.0, 162.8], ["M9", 342.0, 162.8], ["M9", 362.0, 162.8], ["M9", 382.0, 162.8], ["M9", 402.0, 162.8], ["M9", 422.0, 162.8], ["M9", 442.0, 162.8],
  ["M9", 2.0, 182.8], ["M9", 22.0, 182.8], ["M9", 42.0, 182.8], ["M9", 62.0, 182.8], ["M9", 82.0, 182.8], ["M9", 102.0, 182.8], ["M9", 122.0, 182.8], ["M9", 142.0, 182.8], ["M9", 162.0, 182.8], ["M9", 182.0, 182.8], ["M9", 202.0, 182.8], ["M9", 222.0, 182.8], ["M9", 242.0, 182.8], ["M9", 262.0, 182.8], ["M9", 282.0, 182.8], ["M9", 302.0, 182.8], ["M9", 322.0, 182.8], ["M9", 342.0, 182.8], ["M9", 362.0, 182.8], ["M9", 382.0, 182.8], ["M9", 402.0, 182.8], ["M9", 422.0, 182.8], ["M9", 442.0, 182.8],
  ["M9", 2.0, 202.8], ["M9", 22.0, 202.8], ["M9", 42.0, 202.8], ["M9", 62.0, 202.8], ["M9", 82.0, 202.8], ["M9", 102.0, 202.8], ["M9", 122.0, 202.8], ["M9", 142.0, 202.8], ["M9", 162.0, 202.8], ["M9", 182.0, 202.8], ["M9", 202.0, 202.8], ["M9", 222.0, 202.8], ["M9", 242.0, 202.8], ["M9", 262.0, 202.8], ["M9", 282.0, 202.8], ["M9", 302.0, 202.8], ["M9", 322.0, 202.8], ["M9", 342.0, 202.8], ["M9", 362.0, 202.8], ["M9", 382.0, 202.8], ["M9", 402.0, 202.8], ["M9", 422.0, 202.8], ["M9", 442.0, 202.8],
  ["M9", 2.0, 222.8], ["M9", 22.0, 222.8], ["M9", 42.0, 222.8], ["M9", 62.0, 222.8], ["M9", 82.0, 222.8], ["M9", 102.0, 222.8], ["M9", 122.0, 222.8], ["M9", 142.0, 222.8], ["M9", 162.0, 222.8], ["M9", 182.0, 222.8], ["M9", 202.0, 222.8], ["M9", 222.0, 222.8], ["M9", 242.0, 222.8], ["M9", 262.0, 222.8], ["M9", 282.0, 222.8], ["M9", 302.0, 222.8], ["M9", 322.0, 222.8], ["M9", 342.0, 222.8], ["M9", 362.0, 222.8], ["M9", 382.0, 222.8], ["M9", 402.0, 222.8], ["M9", 422.0, 222.8], ["M9", 442.0, 222.8],
  ["M9", 2.0, 242.8], ["M9", 22.0, 242.8], ["M9", 42.0, 242.8], ["M9", 62.0, 242.8], ["M9", 82.0, 242.8], ["M9", 102.0, 242.8], ["M9", 122.0, 242.8], ["M9", 142.0, 242.8], ["M9", 162.0, 242.8], ["M9", 182.0, 242.8], ["M9", 202.0, 242.8], ["M9", 222.0, 242.8], ["M9", 242.0, 242.8], ["M9", 262.0, 242.8], ["M9", 282.0, 242.8], ["M9", 302.0, 242.8], ["M9", 322.0, 242.8], ["M9", 342.0, 242.8], ["M9", 362.0, 242.8], ["M9", 382.0, 242.8], ["M9", 402.0, 242.8], ["M9", 422.0, 242.8], ["M9", 442.0, 242.8],
  ["M9", 2.0, 262.8], ["M9", 22.0, 262.8], ["M9", 42.0, 262.8], ["M9", 62.0, 262.8], ["M9", 82.0, 262.8], ["M9", 102.0, 262.8], ["M9", 122.0, 262.8], ["M9", 142.0, 262.8], ["M9", 162.0, 262.8], ["M9", 182.0, 262.8], ["M9", 202.0, 262.8], ["M9", 222.0, 262.8], ["M9", 242.0, 262.8], ["M9", 262.0, 262.8], ["M9", 282.0, 262.8], ["M9", 302.0, 262.8], ["M9", 322.0, 262.8], ["M9", 342.0, 262.8], ["M9", 362.0, 262.8], ["M9", 382.0, 262.8], ["M9", 402.0, 262.8], ["M9", 422.0, 262.8], ["M9", 442.0, 262.8],
  ["M9", 2.0, 282.8], ["M9", 22.0, 282.8], ["M9", 42.0, 282.8], ["M9", 62.0, 282.8], ["M9", 82.0, 282.8], ["M9", 102.0, 282.8], ["M9", 122.0, 282.8], ["M9", 142.0, 282.8], ["M9", 162.0, 282.8], ["M9", 182.0, 282.8], ["M9", 202.0, 282.8], ["M9", 222.0, 282.8], ["M9", 242.0, 282.8], ["M9", 262.0, 282.8], ["M9", 282.0, 282.8], ["M9", 302.0, 282.8], ["M9", 322.0, 282.8], ["M9", 342.0, 282.8], ["M9", 362.0, 282.8], ["M9", 382.0, 282.8], ["M9", 402.0, 282.8], ["M9", 422.0, 282.8], ["M9", 442.0, 282.8],
  ["M9", 2.0, 302.8], ["M9", 22.0, 302.8], ["M9", 42.0, 302.8], ["M9", 62.0, 302.8], ["M9", 82.0, 302.8], ["M9", 102.0, 302.8], ["M9", 122.0, 302.8], ["M9", 142.0, 302.8], ["M9", 162.0, 302.8], ["M9", 182.0, 302.8], ["M9", 202.0, 302.8], ["M9", 222.0, 302.8], ["M9", 242.0, 302.8], ["M9", 262.0, 302.8], ["M9", 282.0, 302.8], ["M9", 302.0, 302.8], ["M9", 322.0, 302.8], ["M9", 342.0, 302.8], ["M9", 362.0, 302.8], ["M9", 382.0, 302.8], ["M9", 402.0, 302.8], ["M9", 422.0, 302.8], ["M9", 442.0, 302.8],
  ["M9", 2.0, 322.8], ["M9", 22.0, 322.8], ["M9", 42.0, 322.8], ["M9", 62.0, 322.8], ["M9", 82.0, 322.8], ["M9", 102.0, 322.8], ["M9", 122.0, 322.8], ["M9", 142.0, 322.8], ["M9", 162.0, 322.8], ["M9", 182.0, 322.8], ["M9", 202.0, 322.8], ["M9", 222.0, 322.8], ["M9", 242.0, 322.8], ["M9", 262.0, 322.8], ["M9", 282.0, 322.8], ["M9", 302.0, 322.8], ["M9", 322.0, 322.8], ["M9", 342.0, 322.8], ["M9", 362.0, 322.8], ["M9", 382.0, 322.8], ["M9", 402.0, 322.8], ["M9", 422.0, 322.8], ["M9", 442.0, 322.8],
  ["M9", 2.0, 342.8], ["M9", 22.0, 342.8], ["M9", 42.0, 342.8], ["M9", 62.0, 342.8], ["M9", 82.0, 342.8], ["M9", 102.0, 342.8], ["M9", 122.0, 342.8], ["M9", 142.0, 342.8], ["M9", 162.0, 342.8], ["M9", 182.0, 342.8], ["M9", 202.0, 342.8], ["M9", 222.0, 342.8], ["M9", 242.0, 342.8], ["M9", 262.0, 342.8], ["M9", 282.0, 342.8], ["M9", 302.0, 342.8], ["M9", 322.0, 342.8], ["M9", 342.0, 342.8], ["M9", 362.0, 342.8], ["M9", 382.0, 342.8], ["M9", 402.0, 342.8], ["M9", 422.0, 342.8], ["M9", 442.0, 342.8]
]
VSS = [
  ["M9", 4.5, 2.8], ["M9", 24.5, 2.8], ["M9", 44.5, 2.8], ["M9", 64.5, 2.8], ["M9", 84.5, 2.8], ["M9", 104.5, 2.8], ["M9", 124.5, 2.8], ["M9", 144.5, 2.8], ["M9", 164.5, 2.8], ["M9", 184.5, 2.8], ["M9", 204.5, 2.8], ["M9", 224.5, 2.8], ["M9", 244.5, 2.8], ["M9", 264.5, 2.8], ["M9", 284.5, 2.8], ["M9", 304.5, 2.8], ["M9", 324.5, 2.8], ["M9", 344.5, 2.8], ["M9", 364.5, 2.8], ["M9", 384.5, 2.8], ["M9", 404.5, 2.8], ["M9", 424.5, 2.8], ["M9", 444.5, 2.8],
  ["M9", 4.5, 22.8], ["M9", 24.5, 22.8], ["M9", 44.5, 22.8], ["M9", 64.5, 22.8], ["M9", 84.5, 22.8], ["M9", 104.5, 22.8], ["M9", 124.5, 22.8], ["M9", 144.5, 22.8], ["M9", 164.5, 22.8], ["M9", 184.5, 22.8], ["M9", 204.5, 22.8], ["M9", 224.5, 22.8], ["M9", 244.5, 22.8], ["M9", 264.5, 22.8], ["M9", 284.5, 22.8], ["M9", 304.5, 22.8], ["M9", 324.5, 22.8], ["M9", 344.5, 22.8], ["M9", 364.5, 22.8], ["M9", 384.5, 22.8], ["M9", 404.5, 22.8], ["M9", 424.5, 22.8], ["M9", 444.5, 22.8],
  ["M9", 4.5, 42.8], ["M9", 24.5, 42.8], ["M9", 44.5, 42.8], ["M9", 64.5, 42.8], ["M9", 84.5, 42.8], ["M9", 104.5, 42.8], ["M9", 124.5, 42.8], ["M9", 144.5, 42.8], ["M9", 164.5, 42.8], ["M9", 184.5, 42.8], ["M9", 204.5, 42.8], ["M9", 224.5, 42.8], ["M9", 244.5, 42.8], ["M9", 264.5, 42.8], ["M9", 284.5, 42.8], ["M9", 304.5, 42.8], ["M9", 324.5, 42.8], ["M9", 344.5, 42.8], ["M9", 364.5, 42.8], ["M9", 384.5, 42.8], ["M9", 404.5, 42.8], ["M9", 424.5, 42.8], ["M9", 444.5, 42.8],
  ["M9", 4.5, 62.8], ["M9", 24.5, 62.8], ["M9", 44.5, 62.8], ["M9", 64.5, 62.8], ["M9", 84.5, 62.8], ["M9", 104.5, 62.8], ["M9", 124.5, 62.8], ["M9", 144.5, 62.8], ["M9", 164.5, 62.8], ["M9", 184.5, 62.8], ["M9", 204.5, 62.8], ["M9", 224.5, 62.8], ["M9", 244.5, 62.8], ["M9", 264.5, 62.8], ["M9", 284.5, 62.8], ["M9", 304.5, 62.8], ["M9", 324.5, 62.8], ["M9", 344.5, 62.8], ["M9", 364.5, 62.8], ["M9", 384.5, 62.8], ["M9", 404.5, 62.8], ["M9", 424.5, 62.8], ["M9", 444.5, 62.8],
  ["M9", 4.5, 82.8], ["M9", 24.5, 82.8], ["M9", 44.5, 82.8], ["M9", 64.5, 82.8], ["M9", 84.5, 82.8], ["M9", 104.5, 82.8], ["M9", 124.5, 82.8], ["M9", 144.5, 82.8], ["M9", 164.5, 82.8], ["M9", 184.5, 82.8], ["M9", 204.5, 82.8], ["M9", 224.5, 82.8], ["M9", 244.5, 82.8], ["M9", 264.5, 82.8], ["M9", 284.5, 82.8], ["M9", 304.5, 82.8], ["M9", 324.5, 82.8], ["M9", 344.5, 82.8], ["M9", 364.5, 82.8], ["M9", 384.5, 82.8], ["M9", 404.5, 82.8], ["M9", 424.5, 82.8], ["M9", 444.5, 82.8],
  ["M9", 4.5, 102.8], ["M9", 24.5, 102.8], ["M9", 44.5, 102.8], ["M9", 64.5, 102.8], ["M9", 84.5, 102.8], ["M9", 104.5, 102.8], ["M9", 124.5, 102.8], ["M9", 144.5, 102.8], ["M9", 164.5, 102.8], ["M9", 184.5, 102.8], ["M9", 204.5, 102.8], ["M9", 224.5, 102.8], ["M9", 244.5, 102.8], ["M9", 264.5, 102.8], ["M9", 284.5, 102.8], ["M9", 304.5, 102.8], ["M9", 324.5, 102.8], ["M9", 344.5, 102.8], ["M9", 364.5, 102.8], ["M9", 384.5, 102.8], ["M9", 404.5, 102.8], ["M9", 424.5, 102.8], ["M9", 444.5, 102.8],
  ["M9", 4.5, 122.8], ["M9", 24.5, 122.8], ["M9", 44.5, 122.8], ["M9", 64.5, 122.8], ["M9", 84.5, 122.8], ["M9", 104.5, 122.8], ["M9", 124.5, 122.8], ["M9", 144.5, 122.8], ["M9", 164.5, 122.8], ["M9", 184.5, 122.8], ["M9", 204.5, 122.8], ["M9", 224.5, 122.8], ["M9", 244.5, 122.8], ["M9", 264.5, 122.8], ["M9", 284.5, 122.8], ["M9", 304.5, 122.8], ["M9", 324.5, 122.8], ["M9", 344.5, 122.8], ["M9", 364.5, 122.8], ["M9", 384.5, 122.8], ["M9", 404.5, 122.8], ["M9", 424.5, 122.8], ["M9", 444.5, 122.8],
  ["M9", 4.5, 142.8], ["M9", 24.5, 142.8], ["M9", 44.5, 142.8], ["M9", 64.5, 142.8], ["M9", 84.5, 142.8], ["M9", 104.5, 142.8], ["M9", 124.5, 142.8], ["M9", 144.5, 142.8], ["M9", 164.5, 142.8], ["M9", 184.5, 142.8], ["M9", 204.5, 142.8], ["M9", 224.5, 142.8], ["M9", 244.5, 142.8], ["M9", 264.5, 142.8], ["M9", 284.5, 142.8], ["M9", 304.5, 142.8], ["M9", 324.5, 142.8], ["M9", 344.5, 142.8], ["M9", 364.5, 142.8], ["M9", 384.5, 142.8], ["M9", 404.5, 142.8], ["M9", 424.5, 142.8], ["M9", 444.5, 142.8],
  ["M9", 4.5, 162.8], ["M9", 24.5, 162.8], ["M9", 44.5, 162.8], ["M9", 64.5, 162.8], ["M9", 84.5, 162.8], ["M9", 104.5, 162.8], ["M9", 124.5, 162.8], ["M9", 144.5, 162.8], ["M9", 164.5, 162.8], ["M9", 184.5, 162.8], ["M9", 204.5, 162.8], ["M9", 224.5, 162.8], ["M9", 244.5, 162.8], ["M9", 264.5, 162.8], ["M9", 284.5, 162.8], ["M9", 304.5, 162.8], ["M9", 324.5, 162.8], ["M9", 344.5, 162.8], ["M9", 364.5, 162.8], ["M9", 384.5, 162.8], ["M9", 404.5, 162.8], ["M9", 424.5, 162.8], ["M9", 444.5, 162.8],
  ["M9", 4.5, 182.8], ["M9", 24.5, 182.8], ["M9", 44.5, 182.8], ["M9", 64.5, 182.8], ["M9", 84.5, 182.8], ["M9", 104.5, 182.8], ["M9", 124.5, 182.8], ["M9", 144.5, 182.8], ["M9", 164.5, 182.8], ["M9", 184.5, 182.8], ["M9", 204.5, 182.8], ["M9", 224.5, 182.8], ["M9", 244.5, 182.8], ["M9", 264.5, 182.8], ["M9", 284.5, 182.8], ["M9", 304.5, 182.8], ["M9", 324.5, 182.8], ["M9", 344.5, 182.8], ["M9", 364.5, 182.8], ["M9", 384.5, 182.8], ["M9", 404.5, 182.8], ["M9", 424.5, 182.8], ["M9", 444.5, 182.8],
  ["M9", 4.5, 202.8], ["M9", 24.5, 202.8], ["M9", 44.5, 202.8], ["M9", 64.5, 202.8], ["M9", 84.5, 202.8], ["M9", 104.5, 202.8], ["M9", 124.5, 202.8], ["M9", 144.5, 202.8], ["M9", 164.5, 202.8], ["M9", 184.5, 202.8], ["M9", 204.5, 202.8], ["M9", 224.5, 202.8], ["M9", 244.5, 202.8], ["M9", 264.5, 202.8], ["M9", 284.5, 202.8], ["M9", 304.5, 202.8], ["M9", 324.5, 202.8], ["M9", 344.5, 202.8], ["M9", 364.5, 202.8], ["M9", 384.5, 202.8], ["M9", 404.5, 202.8], ["M9", 424.5, 202.8], ["M9", 444.5, 202.8],
  ["M9", 4.5, 222.8], ["M9", 24.5, 222.8], ["M9", 44.5, 222.8], ["M9", 64.5, 222.8], ["M9", 84.5, 222.8], ["M9", 104.5, 222.8], ["M9", 124.5, 222.8], ["M9", 144.5, 222.8], ["M9", 164.5, 222.8], ["M9", 184.5, 222.8], ["M9", 204.5, 222.8], ["M9", 224.5, 222.8], ["M9", 244.5, 222.8], ["M9", 264.5, 222.8], ["M9", 284.5, 222.8], ["M9", 304.5, 222.8], ["M9", 324.5, 222.8], ["M9", 344.5, 222.8], ["M9", 364.5, 222.8], ["M9", 384.5, 222.8], ["M9", 404.5, 222.8], ["M9", 424.5, 222.8], ["M9", 444.5, 222.8],
  ["M9", 4.5, 242.8], ["M9", 24.5, 242.8], ["M9", 44.5, 242.8], ["M9", 64.5, 242.8], ["M9", 84.5, 242.8], ["M9", 104.5, 242.8], ["M9", 124.5, 242.8], ["M9", 144.5, 242.8], ["M9", 164.5, 242.8], ["M9", 184.5, 242.8], ["M9", 204.5, 242.8], ["M9", 224.5, 242.8], ["M9", 244.5, 242.8], ["M9", 264.5, 242.8], ["M9", 284.5, 242.8], ["M9", 304.5, 242.8], ["M9", 324.5, 242.8], ["M9", 344.5, 242.8], ["M9", 364.5, 242.8], ["M9", 384.5, 242.8], ["M9", 404.5, 242.8], ["M9", 424.5, 242.8], ["M9", 444.5, 242.8],
  ["M9", 4.5, 262.8], ["M9", 24.5, 262.8], ["M9", 44.5, 262.8], ["M9", 64.5, 262.8], ["M9", 84.5, 262.8], ["M9", 104.5, 262.8], ["M9", 124.5, 262.8], ["M9", 144.5, 262.8], ["M9", 164.5, 262.8], ["M9", 184.5, 262.8], ["M9", 204.5, 262.8], ["M9", 224.5, 262.8], ["M9", 244.5, 262.8], ["M9", 264.5, 262.8], ["M9", 284.5, 262.8], ["M9", 304.5, 262.8], ["M9", 324.5, 262.8], ["M9", 344.5, 262.8], ["M9", 364.5, 262.8], ["M9", 384.5, 262.8], ["M9", 404.5, 262.8], ["M9", 424.5, 262.8], ["M9", 444.5, 262.8],
  ["M9", 4.5, 282.8], ["M9", 24.5, 282.8], ["M9", 44.5, 282.8], ["M9", 64.5, 282.8], ["M9", 84.5, 282.8], ["M9", 104.5, 282.8], ["M9", 124.5, 282.8], ["M9", 144.5, 282.8], ["M9", 164.5, 282.8], ["M9", 184.5, 282.8], ["M9", 204.5, 282.8], ["M9", 224.5, 282.8], ["M9", 244.5, 282.8], ["M9", 264.5, 282.8], ["M9", 284.5, 282.8], ["M9", 304.5, 282.8], ["M9", 324.5, 282.8], ["M9", 344.5, 282.8], ["M9", 364.5, 282.8], ["M9", 384.5, 282.8], ["M9", 404.5, 282.8], ["M9", 424.5, 282.8], ["M9", 444.5, 282.8],
  ["M9", 4.5, 302.8], ["M9", 24.5, 302.8], ["M9", 44.5, 302.8], ["M9", 64.5, 302.8], ["M9", 84.5, 302.8], ["M9", 104.5, 302.8], ["M9", 124.5, 302.8], ["M9", 144.5, 302.8], ["M9", 164.5, 302.8], ["M9", 184.5, 302.8], ["M9", 204.5, 302.8], ["M9", 224.5, 302.8], ["M9", 244.5, 302.8], ["M9", 264.5, 302.8], ["M9", 284.5, 302.8], ["M9", 304.5, 302.8], ["M9", 324.5, 302.8], ["M9", 344.5, 302.8], ["M9", 364.5, 302.8], ["M9", 384.5, 302.8], ["M9", 404.5, 302.8], ["M9", 424.5, 302.8], ["M9", 444.5, 302.8],
  ["M9", 4.5, 322.8], ["M9", 24.5, 322.8], ["M9", 44.5, 322.8], ["M9", 64.5, 322.8], ["M9", 84.5, 322.8], ["M9", 104.5, 322.8], ["M9", 124.5, 322.8], ["M9", 144.5, 322.8], ["M9", 164.5, 322.8], ["M9", 184.5, 322.8], ["M9", 204.5, 322.8], ["M9", 224.5, 322.8], ["M9", 244.5, 322.8], ["M9", 264.5, 322.8], ["M9", 284.5, 322.8], ["M9", 304.5, 322.8], ["M9", 324.5, 322.8], ["M9", 344.5, 322.8], ["M9", 364.5, 322.8], ["M9", 384.5, 322.8], ["M9", 404.5, 322.8], ["M9", 424.5, 322.8], ["M9", 444.5, 322.8],
  ["M9", 4.5, 342.8], ["M9", 24.5, 342.8], ["M9", 44.5, 342.8], ["M9", 64.5, 342.8], ["M9", 84.5, 342.8], ["M9", 104.5, 342.8], ["M9", 124.5, 342.8], ["M9", 144.5, 342.8], ["M9", 164.5, 342.8], ["M9", 184.5, 342.8], ["M9", 204.5, 342.8], ["M9", 224.5, 342.8], ["M9", 244.5, 342.8], ["M9", 264.5, 342.8], ["M9", 284.5, 342.8], ["M9", 304.5, 342.8], ["M9", 324.5, 342.8], ["M9", 344.5, 342.8], ["M9", 364.5, 342.8], ["M9", 384.5, 342.8], ["M9", 404.5, 342.8], ["M9", 424.5, 342.8], ["M9", 444.5, 342.8]
]

[[mode]]
name = "func"
sdc = ["flow/constraints/wga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wga_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "wga_tile"
lef = "$tile_lef"
gds = "$tile_gds"
lib = { slow = "$tile_slow_lib", fast = "$tile_fast_lib", typical = "$tile_typical_lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan by the project's own scripts"

# Gated clocks, the memories' clock pins among them, must stop in an idle block and in tiles
# disabled by the mask
[[extra_bench]]
top = "wga_gate_tb"
files = ["tb/wga_gate_probe.sv", "tb/wga_gate_tb.sv"]
defines = ["WGA_MEMORY_GATES"]
plusargs = ["+test=idle", "+test=disable"]
