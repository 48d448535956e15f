import re
import sys

good, bad = sys.argv[1], sys.argv[2]
with open(good) as handle:
    text = handle.read()


def pin_block(name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"Planted: no pin {name} in {good}")
    return match


def replace_in_pin(name, change):
    global text
    match = pin_block(name)
    text = text[:match.start()] + change(match.group(0)) + text[match.end():]


# A shape of one request header pin moves 1 um north along the west edge.
def move(block):
    rect = re.search(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", block)
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {x1:.3f} {y1 + 1:.3f} {x2:.3f} {y2 + 1:.3f} ;"
    return block[:rect.start()] + moved + block[rect.end():]


replace_in_pin("mesh_in_req_hdr[0]", move)
print("Planted: mesh_in_req_hdr[0] moved 1 um north")

# A command tag pin changes between M4 and M6.
replace_in_pin("mem_cmd_tag[0]", lambda block: re.sub(r"LAYER (M4|M6) ;",
                                                      lambda layer: "LAYER M6 ;" if layer.group(1) == "M4" else "LAYER M4 ;",
                                                      block))
print("Planted: mem_cmd_tag[0] on the other layer")

# The ring's valid input is dropped.
match = pin_block("ring_in_valid")
text = text[:match.start()] + text[match.end():]
print("Planted: ring_in_valid removed")

# The scan enable turns into an output.
replace_in_pin("scan_en", lambda block: block.replace("DIRECTION INPUT ;", "DIRECTION OUTPUT ;"))
print("Planted: scan_en is an output")

# The clock pin gains a statement that the comparison does not read.
replace_in_pin("clk", lambda block: block.replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.06 ;\n"))
print("Planted: clk has an antenna statement")

with open(bad, "w") as handle:
    handle.write(text)
