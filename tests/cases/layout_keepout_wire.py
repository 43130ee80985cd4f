# ----------------------------------------------------------------------------
# layout_keepout_wire.py
# Bad layout: a signal wire on M2 in the keep-out
# ----------------------------------------------------------------------------

# Reroutes one signal net as a short M2 wire inside the north-east keep-out and
# moves a cell there, so that the keep-out checks of check_layout.py must fail.
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
m2 = db.getTech().findLayer("M2")
net = next(net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and len(list(net.getITerms())) == 2)
if net.getWire() is not None:
    odb.dbWire_destroy(net.getWire())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m2, "ROUTED")
encoder.addPoint(die.xMax() - 20 * dbu, die.yMax() - 10 * dbu)
encoder.addPoint(die.xMax() - 12 * dbu, die.yMax() - 10 * dbu)
encoder.end()

cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INVx"))
cell.setLocation(die.xMax() - 10 * dbu, die.yMax() - 10 * dbu)
