# The nets of the pins that the detailed router stopped on with DRT-1231 ("Pin ... does not have access point")
# lose their wires, so that the next router session routes them again from their guides. Run with
# openroad -python -no_init; IN and OUT are databases (they may be the same file), PINS the pins' names as the
# router printed them, one a line. Called by flow/common/route_retry.sh.
#
# A new router session on a database routed with the clock trunks first (flow/common/trunk_route.py) stopped on
# such pins, the SE pins of scan flops whose routed wire meets the pin's long M2 shape away from its access
# point; the router had made those wires itself in the trunk route's last step. The same databases, their nets
# unrouted, start without the error.
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()
pins = [line.strip() for line in os.environ["PINS"].splitlines() if line.strip()]
if not pins:
    raise SystemExit("unwire_pins: no pin given")
for name in pins:
    inst_name, _, term = name.rpartition("/")
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(term) if inst else None
    if iterm is None or iterm.getNet() is None:
        raise SystemExit(f"unwire_pins: no connected pin {name}")
    net = iterm.getNet()
    if net.getWire():
        odb.dbWire.destroy(net.getWire())
        print(f"unwire_pins: {net.getName()} (pin {name}) loses its wire", flush=True)
    else:
        print(f"unwire_pins: {net.getName()} (pin {name}) has no wire", flush=True)
design.evalTclString(f"write_db {os.environ['OUT']}")
os._exit(0)  # openroad's Python reports sys.exit as an error
