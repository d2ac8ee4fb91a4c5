# ============================================================================
# drc_clip.py -- cut the routed die into windows for the flow's KLayout deck
# ============================================================================
# Run by KLayout (klayout -zz -r drc_clip.py -rd gds=... -rd out=...
# -rd nx=... -rd ny=... -rd halo=...). Each window is the die's top cell
# clipped to a core box grown by the halo on every side, written with its
# own hierarchy. windows.txt lists each window's file and core box in um.
#
# For the check's fault target, -rd window=X0,Y0,X1,Y1 (um) writes that one
# window instead, and -rd fault=1 draws into it, at its centre, an M2 wire
# 10 nm wide where the deck's M2.W.1 asks for 18 nm.
import os
import pya

gds, out = gds, out  # noqa: F821 (set by -rd)
nx, ny, halo = int(nx), int(ny), float(halo)  # noqa: F821
single = globals().get("window")
fault = globals().get("fault") == "1"
M2 = (20, 0)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"drc_clip: {len(tops)} top cells in {gds}, expected one")
top = tops[0]
die = top.dbbox()
os.makedirs(out, exist_ok=True)
width = die.width() / nx
height = die.height() / ny
if single:
    x0, y0, x1, y1 = (float(v) for v in single.split(","))
    cores = [("w0_0", pya.DBox(x0, y0, x1, y1))]
else:
    cores = [(f"w{i}_{j}", pya.DBox(die.left + i * width, die.bottom + j * height,
                                    die.left + (i + 1) * width, die.bottom + (j + 1) * height))
             for j in range(ny) for i in range(nx)]
with open(os.path.join(out, "windows.txt"), "w") as listing:
    for stem, core in cores:
        grown = core.enlarged(halo, halo)
        clipped = layout.clip(top.cell_index(), grown)
        layout.rename_cell(clipped, f"{top.name}_{stem}")
        if fault:
            centre = core.center()
            wire = pya.DBox(centre.x - 0.005, centre.y - 0.1, centre.x + 0.005, centre.y + 0.1)
            layout.cell(clipped).shapes(layout.layer(*M2)).insert(wire)
        options = pya.SaveLayoutOptions()
        options.select_cell(clipped)
        layout.write(os.path.join(out, stem + ".gds"), options)
        listing.write(f"{stem}.gds {core.left:.4f} {core.bottom:.4f} {core.right:.4f} {core.top:.4f}\n")
print(f"drc_clip: {len(cores)} windows with a {halo} um halo over the die "
      f"{die.width():.3f} x {die.height():.3f} um{', one M2 wire of 10 nm drawn in each' if fault else ''}")
