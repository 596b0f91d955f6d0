import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: trunk_spacing.py DEF LYT")
def_file, lyt_file = sys.argv[1:]

# rule and its nets, from the DEF's own text
rules = {}
rule_nets = {}
rule = None
net = None
def_units = None
with open(def_file) as text:
    section = None
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = int(words[3])
        if words[0] in ("NONDEFAULTRULES", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "NONDEFAULTRULES":
            if words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            elif words[:2] == ["+", "LAYER"]:
                spacing = words[words.index("SPACING") + 1]
                rules[rule][words[2]] = int(spacing) / def_units
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            for index, word in enumerate(words[:-1]):
                if word == "NONDEFAULTRULE":
                    rule_nets[net] = words[index + 1]

if def_units is None:
    sys.exit("FAIL no UNITS statement in " + def_file)
if not rule_nets:
    sys.exit("FAIL no net carries a non-default rule in " + def_file)

technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu_per_um = round(1 / layout.dbu)

# layers where the rule asks for more than the technology's spacing
technology_spacing = {}
with open(os.path.join(os.path.dirname(lyt_file), "tech.lef")) as lef:
    layer = None
    for line in lef:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["SPACING"] and layer and layer not in technology_spacing:
            technology_spacing[layer] = float(words[1])

failed = 0
checked = 0
print("net rule layer shapes closest_nm rule_nm violations")
for layer_name in sorted({name for rule in rules.values() for name in rule}):
    wider = {net: round(rules[rule][layer_name] * dbu_per_um) for net, rule in rule_nets.items()
             if rules[rule][layer_name] > technology_spacing.get(layer_name, 0) + 1e-6}
    if not wider:
        continue
    index = layout.find_layer(layer_name)
    if index is None:
        continue
    by_net = {}
    others = db.Region()
    search = max(wider.values())
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        owner = shape.property("net")
        if owner is None and iterator.path():
            owner = iterator.path()[0].inst().property("net")
        box = shape.polygon.transformed(iterator.trans())
        if owner in wider:
            by_net.setdefault(owner, db.Region()).insert(box)
        else:
            others.insert(box)
        iterator.next()
    others.merge()

    for net in sorted(wider):
        spacing = wider[net]
        region = by_net.get(net)
        if region is None:
            continue
        region.merge()
        checked += 1
        window = region.sized(2 * spacing)
        near = others & window
        for other, other_region in by_net.items():
            if other != net:
                near += other_region & window
        pairs = region.separation_check(near, spacing)
        closest = None
        probe = region.separation_check(near, 4 * spacing)
        for pair in probe.each():
            distance = pair.distance()
            closest = distance if closest is None else min(closest, distance)
        count = pairs.count()
        failed += count
        closest_text = "-" if closest is None else str(round(closest * layout.dbu * 1000))
        print(f"{net} {rule_nets[net]} {layer_name} {region.count()} {closest_text} "
              f"{round(spacing * layout.dbu * 1000)} {count}")
        for pair in list(pairs.each())[:5]:
            box = pair.bbox()
            print(f"  near ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
                  f"{pair.distance() * layout.dbu * 1000:.0f} nm")

if checked == 0:
    sys.exit("FAIL no rule net has a shape on a layer where its rule widens the spacing")
print(f"{len(rule_nets)} rule nets, {checked} net and layer pairs, {failed} places closer than the rule")
if failed:
    print("FAIL trunk rule spacing")
    sys.exit(1)
print("PASS trunk rule spacing")
