import os
import re
import sys

import pya

design = "zinnia_vrf"
sram = "fakeram7_64x256"
sram_count = 8
results = {"passed": 0, "failed": 0}


def check(name, ok, reason):
    print(f"CHECK {name} {'PASS' if ok else 'FAIL'} {reason}")
    results["passed" if ok else "failed"] += 1


def finish():
    print(f"views check gds: {results['passed']} passed, {results['failed']} failed")
    sys.stdout.flush()
    sys.exit(1 if results["failed"] else 0)


def given(name):
    value = globals().get(name, "")
    if not value:
        check("inputs", False, f"{name} is not given (-rd {name}=...)")
        finish()
    return value


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        check("inputs", False, f"{path} is missing or empty")
        finish()
    return path


def some(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")


# the macro of the abstract: size, origin and the layers of each signal pin
def read_lef(path):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^MACRO\s+{design}\s*$(.*?)^END\s+{design}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no macro {design} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"macro {design} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M))
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


# the label layer of each routing layer, from the LEF/DEF layer map of the platform's KLayout technology
def label_layers(path):
    with open(path) as file:
        text = file.read()
    found = {layer: (int(number), int(datatype))
             for layer, number, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text)}
    if not found:
        raise ValueError(f"no LABEL layers in the layer map of {path}")
    return found


def run():
    gds = readable(given("gds"))
    lef_path = readable(given("lef"))
    layer_map = readable(given("layer_map"))
    try:
        lef = read_lef(lef_path)
        labels_of = label_layers(layer_map)
    except (OSError, ValueError) as error:
        check("inputs", False, str(error))
        finish()

    layout = pya.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        check("gds_read", False, f"{gds} does not read: {str(error).splitlines()[0]}")
        finish()
    tops = layout.top_cells()
    check("gds_read", layout.cells() > 0, f"{layout.cells()} cells at a unit of {layout.dbu} um")

    # one top
    names = [cell.name for cell in tops]
    check("gds_top", names == [design], f"top cells: {', '.join(names) if names else 'none'}")
    top = layout.cell(design)
    if top is None:
        finish()

    # outline against the abstract, to a unit of the GDS
    width, height = lef["size"]
    left, bottom = (-value for value in lef["origin"])
    expected = pya.Box(round(left / layout.dbu), round(bottom / layout.dbu),
                       round((left + width) / layout.dbu), round((bottom + height) / layout.dbu))
    box = top.bbox()
    offsets = [box.left - expected.left, box.bottom - expected.bottom, box.right - expected.right, box.top - expected.top]
    check("gds_outline", not box.empty() and all(abs(offset) <= 1 for offset in offsets),
          f"bounding box {top.dbbox()} um against the LEF's {width} x {height} um at {lef['origin'][0]} {lef['origin'][1]}")

    # SRAMs
    count = 0
    for instance in top.each_inst():
        if instance.cell.name == sram:
            count += instance.size() if instance.is_regular_array() else 1
    check("gds_srams", count == sram_count, f"{count} instances of {sram} in {design}, {sram_count} expected")

    # pin labels
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        strings = {shape.text_string for shape in top.shapes(index).each(pya.Shapes.STexts)}
        if strings:
            texts[(info.layer, info.datatype)] = strings
    missing = []
    unmapped = set()
    for pin, layers in lef["pins"].items():
        wanted = [labels_of[layer] for layer in layers if layer in labels_of]
        unmapped |= {layer for layer in layers if layer not in labels_of}
        if not any(pin in texts.get(layer, ()) for layer in wanted):
            missing.append(pin)
    problems = []
    if missing:
        problems.append(f"{len(missing)} without a label on their layer: {some(missing)}")
    if unmapped:
        problems.append(f"no label layer for {some(unmapped)}")
    if not lef["pins"]:
        problems.append("the LEF has no signal pin")
    used = sorted({labels_of[layer] for layers in lef["pins"].values() for layer in layers if layer in labels_of})
    found = f"each labelled on its layer ({', '.join(f'{layer}/{datatype}' for layer, datatype in used)})"
    check("gds_labels", not problems, f"{len(lef['pins'])} signal pins of the LEF: {'; '.join(problems) if problems else found}")


try:
    run()
except Exception as error:
    check("gds_check", False, f"stopped: {str(error).splitlines()[0] if str(error) else type(error).__name__}")
finish()
