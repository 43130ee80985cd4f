# ----------------------------------------------------------------------------
# floorplan_chain_cut.py
# Bad placement: a chain cut behind a repair buffer
# ----------------------------------------------------------------------------

# Ties the SI pin of the first scan flop that a buffer feeds back to the flop's
# own QN, as the scan swap leaves it, so that the chain trace must stop there.
def buffered(inst):
    net = inst.findITerm("SI").getNet()
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")
                                   for iterm in net.getITerms())


flop = next(inst for inst in block.getInsts()
            if inst.getMaster().getName().startswith("SDF") and buffered(inst))
flop.findITerm("SI").connect(flop.findITerm("QN").getNet())
print(f"case: SI of {flop.getName()} tied to its own QN")
