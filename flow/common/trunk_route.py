# Clock trunks routed ahead of every other net, so that no trunk segment lies below the trunk layers farther
# than 1 um from a pin of its own net: the detailed routing of both levels. Run with openroad -python -no_init;
# the driver flow/common/trunk_route.sh calls it once for each step, each in a session of its own.
#
# The detailed router, given a trunk net alone, still changes M4 tracks over M3 wherever it likes (the run
# record on the trunk layer rule). Here every layer below the trunk layers is blocked over the whole block except
# in a hole round each pin of the nets being routed, so that the router can only drop to a pin and must stay on
# the trunk layers between pins. Holes of different nets let a net jog in its neighbour's hole (most often at the
# output pin of the buffer that its own net feeds), so the trunk nets are coloured into groups whose guides cross
# no hole of another net of the same group, and each group is routed in turn. Nets routed in an earlier group are
# held as obstructions of their own shapes (their trunk-layer wires widened by the layer's spacing, which keeps
# the double-spacing rule), with their wires detached and the nets marked special; every net not yet routed is
# held back as special with its guides set aside. Where two pins of one net lie so close that their holes join,
# the net can still run below the trunk layers between them, so a last step routes the nets with such segments
# again with smaller holes. The rest step then brings back every other net with its guides and routes it around
# the trunks, held as obstructions; at the end every net is an ordinary routed net again.
#
# STEP=access  pin access of IN (the global-routed database), written to OUT
# STEP=plan    colour the trunk nets of ORIG (the global-routed database) into groups, written to TRUNK_GROUPS
# STEP=<k>     route group k from IN (the access step's database for k=1) to OUT
# STEP=fix     route the nets in FIX_NETS (comma-separated) again, with holes of REACH um
# STEP=rest    route every other net from IN to OUT
# Also: TRUNK_LEVEL (lane or top), THREADS, REACH (um round each pin, default 0.85), ITERS (router rounds).
#
# Pin access is found once, on the global-routed database with no obstruction in place (STEP=access), and every
# router step runs on it with -no_pin_access. Steps that found their own pin access with the trunks held as
# obstructions chose other access points for some pins (an M2 access from the east end of a scan flop's SE pin
# on the probe lane), and a later router session, finding access anew, stopped on those pins (DRT-1231, "does
# not have access point"), so no routed database could take an ECO route. The probe had also cleared the stored
# access on every pin in each step, since the router crashed (signal 11 in drt::io::Parser::setAccessPoints and
# drt::io::Writer::updateDbAccessPoints) when some pins had stored access and the held nets' pins had none.
import json
import os
import sys

import odb
from openroad import Design, Tech

here = os.path.dirname(os.path.abspath(__file__))
LEVEL = os.environ["TRUNK_LEVEL"]
STEP = os.environ["STEP"]
ORIG = os.environ["ORIG"]
GROUPS = os.environ["TRUNK_GROUPS"]
IN = os.environ.get("IN", ORIG)
OUT = os.environ.get("OUT", "")
THREADS = os.environ.get("THREADS", "4")
REACH = float(os.environ.get("REACH", "0.85"))
ITERS = os.environ.get("ITERS", "30")

tech = Tech()
design = Design(tech)
design.readDb(IN)
design.evalTclString(f"foreach f {{lef_rules.tcl clock.tcl trunk_segments.tcl wire_boxes.tcl}} {{source {here}/$f}}")
design.evalTclString(f"set_thread_count {THREADS}")
block = design.getBlock()
T = block.getTech()
dbu = block.getDbUnitsPerMicron()
if LEVEL not in ("lane", "top"):
    raise SystemExit(f"trunk_route: no level {LEVEL}")
if LEVEL == "lane":
    ports, low, trunk_layers = ["clk"], ["M2", "M3"], ["M4", "M5"]
    route_cmd = "set_routing_layers -signal M2-M5 -clock M4-M5"
else:
    ports, low, trunk_layers = ["clk", "apb_pclk"], ["M2", "M3", "M4", "M5"], ["M6", "M7"]
    route_cmd = "set_routing_layers -signal M2-M7 -clock M6-M7"

names = []
for port in ports:
    ids = design.evalTclString(f"set r {{}}; foreach n [clock_trunk_nets {port}] {{lappend r [$n getId]}}; set r").split()
    names += [odb.dbNet.getNet(block, int(i)).getName() for i in ids]
reach = int(REACH * dbu)


def holes(net):
    out = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        b = term.getBBox()
        out.append((b.xMin() - reach, b.yMin() - reach, b.xMax() + reach, b.yMax() + reach))
    return out


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


if STEP == "access":
    # Pin access of every pin, found once on the global-routed database with no obstruction in place
    design.evalTclString(route_cmd)
    design.evalTclString("pin_access")
    design.evalTclString(f"write_db {OUT}")
    print("access: pin access written", flush=True)
    os._exit(0)

if STEP == "plan":
    guides = {}
    for n in names:
        guides[n] = [(g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax())
                     for g in block.findNet(n).getGuides()]
    pin_holes = {n: holes(block.findNet(n)) for n in names}
    near = {n: set() for n in names}
    for a in names:
        for b in names:
            if a < b and (any(overlap(g, h) for g in guides[a] for h in pin_holes[b]) or
                          any(overlap(g, h) for g in guides[b] for h in pin_holes[a])):
                near[a].add(b)
                near[b].add(a)
    colour = {}
    for n in sorted(names, key=lambda n: (-len(near[n]), n)):
        used = {colour[m] for m in near[n] if m in colour}
        c = 0
        while c in used:
            c += 1
        colour[n] = c
    groups = [[n for n in names if colour[n] == c] for c in range(max(colour.values()) + 1)]
    with open(GROUPS, "w") as handle:
        json.dump(groups, handle)
    print(f"plan: {len(names)} trunk nets in {len(groups)} groups of {[len(g) for g in groups]}", flush=True)
    sys.stdout.flush()
    os._exit(0)  # openroad's Python reports sys.exit as an error

with open(GROUPS) as handle:
    groups = json.load(handle)
orig_db = odb.dbDatabase.create()
odb.read_db(orig_db, ORIG)
orig = orig_db.getChip().getBlock()


def restore_guides(net):
    net.clearGuides()
    for g in orig.findNet(net.getName()).getGuides():
        via_layer = g.getViaLayer()
        guide = odb.dbGuide.create(net, T.findLayer(g.getLayer().getName()),
                                   T.findLayer(via_layer.getName()) if via_layer else None, g.getBox(), g.isCongested())
        if g.isConnectedToTerm():
            guide.setIsConnectedToTerm(True)
        if g.isJumper():
            guide.setIsJumper(True)


trunks = set(names)
if STEP == "rest":
    current, done = [], list(names)
elif STEP == "fix":
    current = os.environ["FIX_NETS"].split(",")
    done = [n for n in names if n not in current]
    for n in current:
        if block.findNet(n).getWire():
            odb.dbWire.destroy(block.findNet(n).getWire())
else:
    k = int(STEP)
    current, done = groups[k - 1], [n for g in groups[:k - 1] for n in g]

if STEP in ("1", "rest"):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in trunks:
            continue
        if STEP == "1":
            net.setSpecial()
            net.clearGuides()
        else:
            net.clearSpecial()
            restore_guides(net)
if STEP == "1":
    for n in names:
        if n not in current:
            block.findNet(n).setSpecial()
            block.findNet(n).clearGuides()
for n in current:
    block.findNet(n).clearSpecial()
    restore_guides(block.findNet(n))


obstructions, wires = [], {}
for n in done:
    net = block.findNet(n)
    boxes = design.evalTclString(
        f"join [lmap b [wire_boxes [[odb::dbNet_getNet [ord::get_db_block] {net.getId()}] getWire]] "
        "{join $b ,}] \" \"").split()
    for box in boxes:
        layer_name, kind, x0, y0, x1, y1 = box.split(",")
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        layer = T.findLayer(layer_name)
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() == 1:
            continue  # M1: the cells' pins
        if layer_name in trunk_layers and kind == "wire":
            s = layer.getSpacing()
            x0, y0, x1, y1 = x0 - s, y0 - s, x1 + s, y1 + s
        obstructions.append(odb.dbObstruction.create(block, layer, x0, y0, x1, y1))
    wires[n] = net.getWire()
    wires[n].detach()
    net.clearGuides()
    net.setSpecial()

if STEP != "rest":
    hole_list = [h for n in current for h in holes(block.findNet(n))]
    die = block.getDieArea()
    X0, Y0, X1, Y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    ys = sorted(set([Y0, Y1] + [max(Y0, min(Y1, h[1])) for h in hole_list] +
                    [max(Y0, min(Y1, h[3])) for h in hole_list]))
    for ya, yb in zip(ys, ys[1:]):
        spans = sorted((max(X0, h[0]), min(X1, h[2])) for h in hole_list if h[1] <= ya and h[3] >= yb)
        x = X0
        for a, b in spans + [(X1, X1)]:
            if a > x:
                obstructions += [odb.dbObstruction.create(block, T.findLayer(l), x, ya, a, yb) for l in low]
            x = max(x, b)

routed_now = "every other net" if STEP == "rest" else f"{len(current)} nets"
print(f"step {STEP}: {routed_now} routed, {len(done)} trunk nets held as obstructions, "
      f"{len(obstructions)} obstructions", flush=True)
design.evalTclString(route_cmd)
design.evalTclString(f"detailed_route -output_drc {OUT}.drc.rpt -drc_report_iter_step 5 -droute_end_iter {ITERS} "
                     "-verbose 1 -no_pin_access")
print(f"step {STEP}: markers", design.evalTclString("detailed_route_num_drvs"), flush=True)

for obstruction in obstructions:
    odb.dbObstruction.destroy(obstruction)
for n in done:
    net = block.findNet(n)
    net.clearSpecial()
    wires[n].attach(net)
    restore_guides(net)

routed = [n for n in names if n in done or n in current]
ids = " ".join(str(block.findNet(n).getId()) for n in routed)
found = design.evalTclString(
    f"set o {{}}; foreach i {{{ids}}} {{set n [odb::dbNet_getNet [ord::get_db_block] $i]; "
    f"foreach s [trunk_offenders $n {{{' '.join(trunk_layers)}}} [ord::microns_to_dbu 1.0]] "
    "{lappend o \"[$n getId],[join $s ,]\"}}; join $o \" \"").split()
print(f"step {STEP}: {len(found)} segments off the trunk layers on the {len(routed)} trunk nets routed so far", flush=True)
offending = []
for item in found:
    fields = item.split(",")
    name = odb.dbNet.getNet(block, int(fields[0])).getName()
    offending.append(name)
    print("   ", name, *fields[1:], flush=True)
with open(OUT + ".offending", "w") as handle:
    handle.write(",".join(sorted(set(offending))))
design.evalTclString(f"write_db {OUT}")
