"""Routed wire length by layer of named nets in an OpenROAD database.

Run with OpenROAD's Python:

    openroad -python -exit -no_splash scripts/net_layers.py DATABASE.odb NET [NET ...]

Prints each net's total wire length and its length on each routing layer in microns (vias are
left out). A net that is missing or has no routed wire is an error.
"""

import sys

import odb


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: net_layers.py DATABASE.odb NET [NET ...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for name in sys.argv[2:]:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"net_layers: no net {name}")
        wire = net.getWire()
        if wire is None:
            sys.exit(f"net_layers: net {name} has no routed wire")
        lengths = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                lengths[layer] = lengths.get(layer, 0.0) + max(box.getDX(), box.getDY()) / dbu
        by_layer = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        print(f"{name}: {wire.getLength() / dbu:.1f} um; {by_layer}")


if __name__ == "__main__":
    main()
