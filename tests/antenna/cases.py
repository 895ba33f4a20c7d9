"""Writes the antenna check's test layouts (GDS) into a folder.

Each layout is one gate, 0.5 um2 of GatPoly over Activ, whose poly is joined
by a contact to a 20 x 20 um Metal1 plate: 400 um2 of metal, a ratio of 800
against the limit of 200 without a diode.

  plate.gds       no diode: breaks the ratio on Metal1 (the check must fail)
  diode_m1.gds    a 1 um2 diffusion joined to the plate on Metal1 (must pass)
  diode_m2.gds    the same diffusion joined only through Via1 and Metal2, so
                  that the plate has no diode under it while Metal1 is
                  etched; the kit's deck takes the net as protected, the
                  strict copy does not (must fail)

usage: $PYTHON_EXE tests/antenna/cases.py OUTPUT_DIR
"""
import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def layout(diode):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell('dcr_bank')

    def box(layer, x1, y1, x2, y2):
        top.shapes(ly.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # Gate: 0.5 um of poly across 1 um of Activ, poly pad and contact above
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.8, -0.5, 1.3, 1.5)
    box(GATPOLY, 0.7, 1.5, 1.4, 2.2)
    box(CONT, 0.97, 1.77, 1.13, 1.93)
    # Metal1 plate over the contact
    box(METAL1, -9.0, 1.6, 11.0, 21.6)
    if diode == 'm1':
        # Diffusion under the plate, joined by a contact
        box(ACTIV, 5.0, 10.0, 6.0, 11.0)
        box(CONT, 5.42, 10.42, 5.58, 10.58)
    elif diode == 'm2':
        # Diffusion beside the plate, on its own Metal1 pad, joined to the
        # plate through Via1 and a Metal2 bridge
        box(ACTIV, 15.0, 10.0, 16.0, 11.0)
        box(CONT, 15.42, 10.42, 15.58, 10.58)
        box(METAL1, 14.8, 9.8, 16.2, 11.2)
        box(VIA1, 15.405, 10.405, 15.595, 10.595)
        box(VIA1, 5.405, 10.405, 5.595, 10.595)
        box(METAL2, 5.0, 10.0, 16.0, 11.0)
    return ly


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, diode in (('plate', None), ('diode_m1', 'm1'), ('diode_m2', 'm2')):
        layout(diode).write(os.path.join(out, name + '.gds'))


if __name__ == '__main__':
    main()
