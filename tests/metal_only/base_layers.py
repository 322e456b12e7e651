"""Metal-only check 1: the base layers of two GDS files are equal.

usage: base_layers.py BEFORE.gds AFTER.gds [--threads N] [--tile-um U]

The layer map is the kit's KLayout technology, $KLAYOUT_TECH (tools/tools.mk), and the layer
properties file that it names; layer names and numbers are read from them at run time. Each map
layer is either left out (the metals M1 to M9 and the vias V1 to V9, with all their datatypes) or
compared: the front-end layers below M1 (FRONT_END, each must be in the map) and every other map
layer, the outline and marker layers. Each compared layer is XORed between the top cells of BEFORE
and AFTER, in KLayout's hierarchical (deep) mode or, with --mode flat, flat in tiles; the XOR is
flattened and merged before its shapes are counted. Texts of a compared layer are compared as
(string, x, y) lists. Shape counts are those of the flattened top cell.

Exit 0 only when every compared layer has no differing shape and no differing text. Exit 1 on a
difference, on a front-end layer that the map lacks, on a GDS layer that the map lacks, on a file
that can't be read, on unequal database units, on a file with other than one top cell and on a
BEFORE with no front-end shapes (nothing to compare).
"""
import argparse
from collections import Counter
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

# the front-end layers a metal-only change keeps, by their names in the kit's layer properties:
# wells, fins, gates and dummy gates, gate cut, active, the n and p implants, the source/drain
# trench, local interconnect on gate (LIG) and on source/drain (LISD), the contact cut V0, the
# substrate pin and the threshold layers
FRONT_END = ["well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "SDT",
             "LIG", "LISD", "V0", "P_SUB", "SLVT", "LVT", "SRAMVT"]
# the layers a metal-only change may alter: the metals and the vias from V1 up
LEFT_OUT = re.compile(r"^(M[1-9]|V[1-9])$")
# defaults: 4 threads (the project's limit for a check), tiles of 50 um (a tile's XOR in one thread)
THREADS = 4
TILE_UM = 50.0
# differing shapes printed per layer
SHOW = 5


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_map(tech_path):
    """(layer, datatype) -> (name, purpose), from the technology's layer properties file, then from
    its LEF/DEF layer map for numbers that the properties give no name."""
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer map: can't read the technology {tech_path}: {error}")
    lyp_name = tech.findtext("layer-properties_file")
    if not lyp_name:
        fail(f"layer map: {tech_path} names no layer properties file")
    lyp_path = os.path.join(os.path.dirname(tech_path), lyp_name)
    try:
        properties = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer map: can't read the layer properties {lyp_path}: {error}")
    layers = {}
    for entry in properties.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@\d+$", (entry.findtext("source") or "").strip())
        name = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)$", entry.findtext("name") or "")
        if source and name and (name.group(1), name.group(2)) == source.groups():
            layers[(int(source.group(1)), int(source.group(2)))] = (name.group(3), name.group(4).strip())
    lefdef = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef):
        key = (int(layer), int(datatype))
        if key not in layers:
            base, _, purpose = name.partition(".")
            layers[key] = (base, purpose.lower() or "drawing")
    if not layers:
        fail(f"layer map: no layer read from {lyp_path} and {tech_path}")
    return layers, lyp_path


def read_gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells ({', '.join(c.name for c in tops[:5])}), one is needed")
    return layout, tops[0]


def used_layers(layout):
    """(layer, datatype) of every layer that holds a shape in some cell."""
    used = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def flat_counts(layout, top):
    import klayout.db as kdb
    """(layer, datatype) -> (shapes, texts) in the flattened top cell."""
    multiplicity = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        times = multiplicity.get(cell_index, 0)
        if not times:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + times * instance.cell_inst.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = 0
        for cell_index, times in multiplicity.items():
            cell = layout.cell(cell_index)
            shapes += cell.shapes(index).size() * times
            texts += sum(1 for _ in cell.each_shape(index, kdb.Shapes.STexts)) * times
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def texts_of(layout, top, key):
    import klayout.db as kdb
    index = layout.find_layer(*key)
    if index is None:
        return []
    texts = kdb.Texts(top.begin_shapes_rec(index))
    return sorted((t.string, t.x, t.y) for t in texts.each())


def layer_shapes(layout, top, key, empty):
    """Recursive shape iterator of one layer of the top cell, or of an empty cell."""
    index = layout.find_layer(*key)
    return top.begin_shapes_rec(index) if index is not None else empty


def xor_deep(before, before_top, after, after_top, keys, threads):
    """key -> flat merged XOR region, computed in KLayout's hierarchical (deep) mode."""
    import klayout.db as kdb
    store = kdb.DeepShapeStore()
    store.threads = threads
    empty_layout = kdb.Layout()
    empty_layout.dbu = before.dbu
    empty = empty_layout.create_cell("EMPTY").begin_shapes_rec(empty_layout.layer(0, 0))
    outputs = {}
    for key in keys:
        region_a = kdb.Region(layer_shapes(before, before_top, key, empty), store)
        region_b = kdb.Region(layer_shapes(after, after_top, key, empty), store)
        flat = kdb.Region()
        flat.insert(region_a ^ region_b)
        flat.merge()
        outputs[key] = flat
    return outputs


def xor_flat(before, before_top, after, after_top, keys, threads, tile_um):
    """key -> flat merged XOR region, computed flat in tiles of tile_um."""
    import klayout.db as kdb
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.dbu
    processor.tile_size(tile_um, tile_um)
    empty_layout = kdb.Layout()
    empty_layout.dbu = before.dbu
    empty = empty_layout.create_cell("EMPTY").begin_shapes_rec(empty_layout.layer(0, 0))
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", layer_shapes(before, before_top, key, empty))
        processor.input(f"b{number}", layer_shapes(after, after_top, key, empty))
        outputs[key] = kdb.Region()
        processor.output(f"o{number}", outputs[key])
        script.append(f"_output(o{number}, a{number} ^ b{number});")
    processor.queue("".join(script))
    processor.execute("metal-only XOR of the base layers")
    for region in outputs.values():
        region.merge()
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--tile-um", type=float, default=TILE_UM, help="tile size of the flat mode")
    parser.add_argument("--mode", choices=("deep", "flat"), default="deep",
                        help="deep: hierarchical XOR (default); flat: flat XOR in tiles")
    parser.add_argument("--tech", default=os.environ.get("KLAYOUT_TECH"),
                        help="the kit's KLayout technology (default: $KLAYOUT_TECH)")
    args = parser.parse_args()
    start = time.time()
    if not args.tech:
        fail("layer map: no technology given and $KLAYOUT_TECH is not set")
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"the klayout module is not there: {error}")

    layers, lyp_path = read_map(args.tech)
    print(f"layer map: {lyp_path} ({len(layers)} layers)")
    names = {name for name, _ in layers.values()}
    missing = [name for name in FRONT_END if name not in names]
    if missing:
        fail(f"layer map: front-end layers missing from the map: {', '.join(missing)}")
    compared = sorted(key for key, (name, _) in layers.items() if not LEFT_OUT.match(name))
    left_out = sorted(key for key, (name, _) in layers.items() if LEFT_OUT.match(name))

    def label(key):
        name, purpose = layers[key]
        kind = "front-end" if name in FRONT_END else "outline/marker"
        return f"{key[0]}/{key[1]} {name} {purpose} ({kind})"

    print(f"compared ({len(compared)}): " + "; ".join(label(k) for k in compared))
    print(f"left out ({len(left_out)}): " + "; ".join(
        f"{k[0]}/{k[1]} {layers[k][0]} {layers[k][1]}" for k in left_out))

    before, before_top = read_gds(args.before)
    after, after_top = read_gds(args.after)
    print(f"read: {args.before} top {before_top.name}, {args.after} top {after_top.name} "
          f"({time.time() - start:.1f} s)")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} um and {after.dbu} um")
    unknown = sorted((used_layers(before) | used_layers(after)) - set(layers))
    if unknown:
        fail("GDS layers missing from the map: " + ", ".join(f"{l}/{d}" for l, d in unknown))

    counts_before = flat_counts(before, before_top)
    counts_after = flat_counts(after, after_top)
    none = (0, 0)
    front_end_shapes = sum(counts_before.get(k, none)[0] for k in compared if layers[k][0] in FRONT_END)
    if front_end_shapes == 0:
        fail(f"{args.before}: no shape on a front-end layer; nothing to compare")

    # a layer with no shape in either file is equal as it stands and takes no XOR
    xored = [key for key in compared if counts_before.get(key, none)[0] or counts_after.get(key, none)[0]]
    if args.mode == "deep":
        outputs = xor_deep(before, before_top, after, after_top, xored, args.threads)
    else:
        outputs = xor_flat(before, before_top, after, after_top, xored, args.threads, args.tile_um)

    failed = 0
    for key in compared:
        region = outputs.get(key, kdb.Region())
        shapes = region.count()
        shapes_a, text_count_a = counts_before.get(key, none)
        shapes_b, text_count_b = counts_after.get(key, none)
        text_diff = 0
        if text_count_a or text_count_b:
            texts_a = Counter(texts_of(before, before_top, key))
            texts_b = Counter(texts_of(after, after_top, key))
            text_diff = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        status = "differs" if shapes or text_diff else "equal"
        print(f"{label(key)}: {shapes} differing shapes, {text_diff} differing texts "
              f"(shapes {shapes_a} and {shapes_b}, texts {text_count_a} and {text_count_b}) {status}")
        for polygon in list(region.each())[:SHOW] if shapes else []:
            box = polygon.bbox()
            print(f"  at ({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) to "
                  f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um")
        failed += bool(shapes or text_diff)
    elapsed = time.time() - start
    if failed:
        print(f"FAIL base layers: {failed} of {len(compared)} compared layers differ "
              f"({elapsed:.1f} s wall, {args.mode} mode, {args.threads} threads)")
        return 1
    print(f"PASS base layers: {len(compared)} compared layers equal, {len(left_out)} left out "
          f"({elapsed:.1f} s wall, {args.mode} mode, {args.threads} threads)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
