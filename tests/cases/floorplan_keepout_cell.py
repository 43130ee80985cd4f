# ----------------------------------------------------------------------------
# floorplan_keepout_cell.py
# Bad floorplan: a cell in the keep-out, a chain cut
# ----------------------------------------------------------------------------

# Moves one standard cell into the north-east keep-out and opens the SI pin of
# the first flop of chain 3, so that the keep-out and chain checks must fail.
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INVx"))
cell.setLocation(die.xMax() - 10 * dbu, die.yMax() - 10 * dbu)

scan_in = block.findBTerm("scan_in[3]").getNet()
for iterm in list(scan_in.getITerms()):
    if iterm.getMTerm().getName() == "SI":
        iterm.disconnect()
