# Writes the small databases on which the flow's wide-wire scripts are seen to pass and to fail
# (scripts/hold_wide_wires.py, scripts/check_wide_clearance.py). Each holds the kit's technology and nothing else:
# a net "wide" routed on M6 under a 0.544 um rule, as the top's trunk is, and a plain net "other" beside it.
#   wide_clean.odb    other runs 0.2 um from the wide wire's edge
#   wide_short.odb    other runs through the wide wire, where the router would see it clear of a 0.032 um wire
#   wide_spacing.odb  other runs 0.04 um from the wide wire's edge, under the layer's 0.072 um
#   wide_lost.odb     the net "wide" is marked as held, but its wire is no longer wide (a release must stop on it)
#   wide_none.odb     no net has a wide wire (a hold must stop on it)
# Generated at test time; nothing of it is committed but this script.
# Run: TECH_LEF=kit.lef OUT=folder openroad -python -exit tests/cases/flow/wide_wires.py
import json, os
import odb

out = os.environ["OUT"]
os.makedirs(out, exist_ok=True)


def database(gap_um, wide=True, lost=False):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "wide_case")
    block.setDieArea(odb.Rect(0, 0, 100 * dbu, 100 * dbu))
    m6 = tech.findLayer("M6")
    rule = odb.dbTechNonDefaultRule.create(block, "clock_wide")
    layer_rule = odb.dbTechLayerRule.create(rule, m6)
    layer_rule.setWidth(int(0.544 * dbu))
    layer_rule.setSpacing(int(0.144 * dbu))
    y = 50 * dbu
    net = odb.dbNet.create(block, "wide")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(m6, "ROUTED", layer_rule) if wide else encoder.newPath(m6, "ROUTED")
    encoder.addPoint(10 * dbu, y)
    encoder.addPoint(60 * dbu, y)
    encoder.end()
    if wide:
        net.setNonDefaultRule(rule)
    if lost:
        box = [10 * dbu - 272, y - 272, 60 * dbu + 272, y + 272]
        odb.dbStringProperty.create(net, "held_wide_patches", json.dumps([["M6", box]]))
    # The other net runs on an M6 track beside the wide wire's upper edge, at the gap given (a negative gap runs
    # it through the wide wire).
    half = int(0.544 * dbu) // 2
    other_y = y + half + int(gap_um * dbu) + m6.getWidth() // 2
    other = odb.dbNet.create(block, "other")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(other))
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(20 * dbu, other_y)
    encoder.addPoint(40 * dbu, other_y)
    encoder.end()
    return db


cases = {
    "wide_clean": dict(gap_um=0.2),
    "wide_short": dict(gap_um=-0.3),
    "wide_spacing": dict(gap_um=0.04),
    "wide_lost": dict(gap_um=0.2, wide=False, lost=True),
    "wide_none": dict(gap_um=0.2, wide=False),
}
for name, settings in cases.items():
    odb.write_db(database(**settings), os.path.join(out, name + ".odb"))
print(f"wide wire cases: {len(cases)} databases in {out}")
