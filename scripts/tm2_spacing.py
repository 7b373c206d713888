# ============================================================================
# tm2_spacing.py : wide TopMetal2 line spacing (TM2.bR) on a GDS
# ============================================================================
# $PYTHON_EXE scripts/tm2_spacing.py LAYOUT.gds
#
# As the kit's deck defines it: the parts of TopMetal2 (outside the inductor
# layer) that survive shrinking and regrowing by 2.5 um are the wide lines,
# and any TopMetal2 edge that faces a wide line closer than 5 um over a
# projected run longer than 50 um breaks the rule. The check runs without
# shielding: each wide line lies on TopMetal2 itself, and with KLayout's
# default shielding its own edges hide the neighbour, so nothing is found.
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
HALF_WIDTH_UM = 2.5
RUN_UM = 50.0
INDUCTOR = (27, 0)


def fail(message):
    print(f"FAIL  TM2.bR: {message}")
    sys.exit(1)


def layer_from_map(name, purpose):
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    layer_map = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    if not os.path.isfile(layer_map):
        fail(f"{layer_map} is missing")
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and purpose in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail(f"{name} {purpose} is not in {layer_map}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if len(sys.argv) != 2:
    fail("usage: tm2_spacing.py LAYOUT.gds")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} is missing")

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

topmetal2 = db.Region(top.begin_shapes_rec(layout.layer(*layer_from_map("TopMetal2", "NET"))))
inductor = db.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
topmetal2.merge()

# ----------------------------------------------------------------------------
# Wide lines and their neighbours
# ----------------------------------------------------------------------------
half = round(HALF_WIDTH_UM / dbu)
wide = (topmetal2 - inductor).sized(-half).sized(half)
pairs = topmetal2.separation_check(
    wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
    round((RUN_UM + 0.001) / dbu), None, False)

# each place is found from both sides
places = {}
for pair in pairs.each():
    places.setdefault(pair.bbox().to_s(), pair)

print(f"{top.name}: {topmetal2.count()} TopMetal2 shapes, {wide.count()} wider than "
      f"{2 * HALF_WIDTH_UM:g} um")
for pair in places.values():
    box = pair.bbox()
    run = max(pair.first.length(), pair.second.length()) * dbu
    print(f"      space {pair.distance() * dbu:.2f} um over {run:.1f} um at "
          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

if places:
    fail(f"{len(places)} place{'' if len(places) == 1 else 's'} under {SPACE_UM:g} um beside a wide TopMetal2 line in {path}")
print(f"PASS  TM2.bR: no TopMetal2 within {SPACE_UM:g} um of a wide line over {RUN_UM:g} um in {path}")
