# ----------------------------------------------------------------------------
# mutant_miter_ports.py : solver macros as ports for the ABC miter
# ----------------------------------------------------------------------------

import re
import sys

WIDTHS = {"addr0": 8, "addr1": 8, "din0": 32, "dout0": 32, "dout1": 32, "wmask0": 4}

source, name, target = sys.argv[1:4]
text = open(source).read()
ports = []
lines = []


def cut(match):
    tag = "box_" + re.sub(r"\W", "", match.group(1))
    for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(2), re.S):
        port = f"{tag}_{pin}"
        width = WIDTHS.get(pin, 1)
        ports.append(port)
        if pin.startswith("dout"):
            lines.append(f"  input [{width - 1}:0] {port};\n  assign {net} = {port};")
        else:
            lines.append(f"  output [{width - 1}:0] {port};\n  assign {port} = {net};")
    return ""


text, boxes = re.subn(r"sky130_sram_\w+\s+(\S+)\s+\((.*?)\);\n", cut, text, flags=re.S)
head = re.compile(r"module solver\((.*?)\);", re.S)
if boxes != 2 or not head.search(text):
    sys.exit(f"mutant_miter_ports: {source} does not hold the solver with its two macros")
text = head.sub(lambda match: f"module {name}({match.group(1)}, {', '.join(ports)});\n" + "\n".join(lines),
                text, count=1)
open(target, "w").write(text)
