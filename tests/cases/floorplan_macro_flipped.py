# ----------------------------------------------------------------------------
# floorplan_macro_flipped.py
# Bad floorplan: a north macro turned and moved
# ----------------------------------------------------------------------------

# Turns the westmost fakeram_256x128 to R0 and pulls it 20 um south, so that
# the orientation, flush-edge and channel checks must fail.
north = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getBBox().xMin())
north[0].setPlacementStatus("PLACED")
north[0].setOrient("R0")
x, y = north[0].getLocation()
north[0].setLocation(x, y - 20 * block.getDbUnitsPerMicron())
