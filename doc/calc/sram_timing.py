import os
import re
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m55C"]
PINS = ["ADDR", "DIN", "BM", "MEN", "WEN", "REN"]

# table indices: clock slew 0.107 ns, data slew 0.062 ns, output load 10 fF
CLOCK_SLEW = 3
DATA_SLEW = 2
LOAD = 3


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "library", "name": "", "children": [], "attrs": {}}
    stack = [root]
    pattern = r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;\n]*);?"
    for token in re.finditer(pattern, text):
        if token.group(1):
            group = {"type": token.group(1), "name": token.group(2).strip().strip('"'), "children": [], "attrs": {}}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attrs"][token.group(3)] = token.group(4)
        else:
            stack[-1]["attrs"][token.group(5)] = token.group(6).strip()
    return root


def walk(group, owner=""):
    if group["type"] in ("pin", "bus"):
        owner = re.sub(r"\[.*", "", group["name"])
    yield group, owner
    for child in group["children"]:
        yield from walk(child, owner)


def values(table):
    rows = re.findall(r"\"([^\"]*)\"", table["attrs"]["values"])
    return [[float(x) for x in row.split(",")] for row in rows]


def figures(path):
    result = {}
    for group, pin in walk(parse(open(path).read())):
        if group["type"] != "timing" or "BIST" in pin:
            continue
        kind = group["attrs"].get("timing_type", "").strip('"')
        for table in group["children"]:
            if table["type"] in ("rise_constraint", "fall_constraint") and kind in ("setup_rising", "hold_rising"):
                value = values(table)[CLOCK_SLEW][DATA_SLEW]
            elif table["type"] in ("cell_rise", "cell_fall") and kind == "rising_edge":
                kind = "clock_to_output"
                value = values(table)[CLOCK_SLEW][LOAD]
            else:
                continue
            key = (pin.split("_", 1)[1], kind)
            result[key] = max(result.get(key, -1e9), value)
    return result


for memory in MEMORIES:
    for corner in CORNERS:
        path = os.path.join(KIT, "sg13g2_sram", "lib", f"{memory}_{corner}.lib")
        result = figures(path)
        hold = " ".join(f"{pin} {result[(pin, 'hold_rising')]:.2f}" for pin in PINS)
        setup = " ".join(f"{pin} {result[(pin, 'setup_rising')]:.2f}" for pin in PINS)
        print(f"{memory} {corner}")
        print(f"  hold  {hold}")
        print(f"  setup {setup}")
        print(f"  clock to output {result[('DOUT', 'clock_to_output')]:.2f}")

# least clock to output of the flop that launches into a memory, at 0.097 ns clock slew and 1 fF
for corner in ["slow_1p08V_125C", "fast_1p32V_m40C"]:
    path = os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    text = open(path).read()
    start = text.index("cell (sg13g2_dfrbpq_1)")
    end = text.index("cell (", start + 10)
    cell = parse(text[start:end])
    delays = []
    for group, pin in walk(cell):
        if group["type"] == "timing" and pin == "Q" and group["attrs"].get("related_pin", "").strip('"') == "CLK":
            for table in group["children"]:
                if table["type"] in ("cell_rise", "cell_fall"):
                    delays.append(values(table)[1][0])
    print(f"sg13g2_dfrbpq_1 {corner} clock to output {min(delays):.2f}")
