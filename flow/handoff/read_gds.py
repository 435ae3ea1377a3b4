# wga_top GDS from the hand-off, read by KLayout and held to the abstract's outline
# A failure raises, because KLayout exits with 0 from sys.exit with a message.
import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.cell("wga_top")
if top is None:
    raise RuntimeError(f"{gds}: no cell wga_top")

# Instances by master
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
macros = {name: count for name, count in counts.items() if name.startswith(("wga_tile", "fake"))}
print(f"{gds}: {layout.cells()} cells, wga_top has {sum(counts.values())} instances")
for name, count in sorted(macros.items()):
    print(f"  {name}: {count}")
tiles = sum(count for name, count in macros.items() if name.startswith("wga_tile"))
memories = sum(count for name, count in macros.items() if name.startswith("fake"))
if tiles != 12 or memories != 7:
    raise RuntimeError(f"{gds}: expected 12 tiles and 7 memories, found {tiles} and {memories}")

# Outline
with open(lef) as text:
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text.read()).groups())
box = top.dbbox()
print(f"  extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, LEF outline {width:.3f} x {height:.3f} um")
if box.left < 0 or box.bottom < 0 or box.right > width + 1e-3 or box.top > height + 1e-3:
    raise RuntimeError(f"{gds}: shapes outside the LEF outline")
print("read_gds: passed")
