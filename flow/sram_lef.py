# usage: python3 flow/sram_lef.py TECH.lef SRAM.lef OUT.lef
# The flow's antenna check sums only the routed wire at a macro's input,
# while the kit's deck also counts the wire inside the SRAM, which the LEF
# gives as ANTENNAMAXAREACAR. This copy scales each input's gate area so
# that the routed wire reaches the cumulative ratio exactly where routed
# and inner wire together would: gate * (ratio - inner) / ratio.
import re
import sys


def fail(message):
    print(f"sram_lef: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: sram_lef.py TECH.lef SRAM.lef OUT.lef")
tech_path, sram_path, out_path = sys.argv[1:]

# the cumulative ratio of the routing layers, which must agree
tech = open(tech_path).read()
ratios = set()
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech, re.S | re.M):
    if re.search(r"TYPE\s+ROUTING", body):
        found = re.findall(r"ANTENNACUMAREARATIO\s+(\S+) ;", body)
        if len(found) != 1:
            fail(f"routing layer {name} of {tech_path} has no single ANTENNACUMAREARATIO")
        ratios.add(float(found[0]))
if len(ratios) != 1:
    fail(f"the routing layers of {tech_path} give {sorted(ratios)} as cumulative ratios")
ratio = ratios.pop()

sram = open(sram_path).read()
scaled = 0


def scale_pin(match):
    global scaled
    body = match.group(0)
    if not re.search(r"DIRECTION INPUT", body) or "ANTENNAGATEAREA" not in body:
        return body
    inner = [float(value) for value in re.findall(r"ANTENNAMAXAREACAR (\S+) LAYER", body)]
    if not inner:
        fail(f"input {match.group(1)} of {sram_path} has a gate area but no ANTENNAMAXAREACAR")
    share = (ratio - max(inner)) / ratio
    if share <= 0.1:
        fail(f"input {match.group(1)} of {sram_path} leaves {share:.2f} of the ratio to its routed wire")
    scaled += 1
    return re.sub(r"(ANTENNAGATEAREA )(\S+)",
                  lambda gate: f"{gate.group(1)}{float(gate.group(2)) * share:.6f}", body)


out = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", scale_pin, sram, flags=re.S | re.M)
if scaled == 0:
    fail(f"no input of {sram_path} has antenna values")
with open(out_path, "w") as stream:
    stream.write(out)
print(f"sram_lef: {scaled} inputs of {sram_path} scaled to the routed wire's share of {ratio:g}")
