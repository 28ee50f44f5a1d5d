# Writes a small GDS for the strict antenna check's fault case (scripts/antenna_strict.sh): two copies of one
# gate whose poly is joined through Metal1 to Metal3 to a 10 x 10 um Metal4 plate (a ratio of 500 against a
# gate of 0.2 um2). Cell 'bare' has nothing else on the net and must be reported; cell 'diode' has an
# n-diffusion of 1 um2 joined to the net on Metal1 and must not be.
#   $PYTHON_EXE tests/cases/antenna_fault.py OUT.gds
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
L = {name: layout.layer(n, 0) for name, n in
     (("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("metal2", 10), ("via1", 19),
      ("via2", 29), ("metal3", 30), ("via3", 49), ("metal4", 50))}


def box(cell, name, x1, y1, x2, y2):
    cell.shapes(L[name]).insert(db.DBox(x1, y1, x2, y2))


def gate_net(cell, diode):
    box(cell, "activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, "gatpoly", 0.9, -0.5, 1.1, 2.0)            # 0.2 x 1.0 um of gate over the diffusion
    box(cell, "cont", 0.92, 1.62, 1.08, 1.78)
    box(cell, "metal1", 0.8, 1.5, 1.2, 1.9)
    for via, metal in (("via1", "metal2"), ("via2", "metal3")):
        box(cell, via, 0.905, 1.605, 1.095, 1.795)
        box(cell, metal, 0.8, 1.5, 1.2, 1.9)
    box(cell, "via3", 0.905, 1.605, 1.095, 1.795)
    box(cell, "metal4", -4.0, 1.5, 6.0, 11.5)            # 100 um2
    if diode:
        box(cell, "activ", 3.0, 1.5, 4.0, 2.5)           # 1 um2 of n-diffusion, no gate over it
        box(cell, "cont", 3.42, 1.92, 3.58, 2.08)
        box(cell, "metal1", 0.8, 1.5, 3.8, 2.3)          # joined to the gate's Metal1


top = layout.create_cell("antenna_fault")
for n, (name, diode) in enumerate((("bare", False), ("diode", True))):
    cell = layout.create_cell(name)
    gate_net(cell, diode)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(40.0 * n, 0.0))))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
