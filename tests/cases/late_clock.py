#!/usr/bin/env python3
# Netlist with a late clock

import argparse
import re
import sys


def fail(message):
    print(f"late clock: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True,
                    help="module port (clk) or instance pin (u_tile2/clk) that the chain goes in front of")
parser.add_argument("--cells", type=int, default=4)
parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
parser.add_argument("--netlist", nargs=2, required=True, metavar=("IN", "OUT"))
parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
args = parser.parse_args()

if args.cells < 1:
    fail("the chain needs at least one cell")
chain = [f"clk_delay_{index}" for index in range(args.cells)]
links = [f"clk_delay_{index}_out" for index in range(args.cells - 1)]
late_net = "clk_late"

try:
    with open(args.netlist[0]) as file:
        text = file.read()
except OSError as error:
    fail(f"cannot read {args.netlist[0]}: {error}")
for name in chain + links + [late_net]:
    if re.search(rf"\b{name}\b", text):
        fail(f"{args.netlist[0]} already has {name}")

# move loads onto the chain
if "/" in args.pin:
    instance, pin = args.pin.split("/")
    statement = re.compile(rf"^ \S+ {re.escape(instance)} \(.*?;", re.M | re.S)
    found = statement.search(text)
    if not found:
        fail(f"no instance {instance} in {args.netlist[0]}")
    connection = re.compile(rf"\.{re.escape(pin)}\(([^()]+?)\s*\)")
    match = connection.search(found.group(0))
    if not match:
        fail(f"{instance} has no connection on {pin}")
    source_net = match.group(1).strip()
    if source_net.startswith("\\"):
        source_net += " "
    body = found.group(0)
    body = body[:match.start()] + f".{pin}({late_net})" + body[match.end():]
    text = text[:found.start()] + body + text[found.end():]
    moved = 1
else:
    source_net = args.pin
    text, moved = re.subn(rf"(\.\w+)\({re.escape(source_net)}\)", rf"\1({late_net})", text)
    if moved == 0:
        fail(f"nothing in {args.netlist[0]} is connected to {source_net}")

# declare nets, add the chain
header_end = text.find(");\n")
module_end = text.rfind("endmodule")
if header_end < 0 or module_end < 0:
    fail(f"cannot find the module of {args.netlist[0]}")
header_end += 3
declarations = "".join(f" wire {name};\n" for name in links + [late_net])
inputs = [source_net] + links
outputs = links + [late_net]
instances = "".join(f" {args.cell} {name} (.A({net_in}),\n    .X({net_out}));\n"
                    for name, net_in, net_out in zip(chain, inputs, outputs))
text = text[:header_end] + declarations + text[header_end:module_end] + instances + text[module_end:]

# write the netlist
with open(args.netlist[1], "w") as file:
    file.write(text)
print(f"late clock: {args.cells} x {args.cell} in front of {args.pin}, {moved} loads moved from {source_net} to {late_net}, "
      f"wrote {args.netlist[1]}")


# Give a new net small parasitics, so that no loaded driver is left
# unannotated.
def new_net(name, driver, load, load_cell):
    if driver == args.pin:
        driver_connection = f"*P {driver} I"
    else:
        driver_connection = f"*I {driver} O *D {args.cell}"
    return (f"*D_NET {name} 0.002\n*CONN\n{driver_connection}\n*I {load} I *D {load_cell}\n"
            f"*CAP\n1 {driver} 0.001\n2 {load} 0.001\n*RES\n1 {driver} {load} 1.0\n*END\n\n")


for spef_in, spef_out in args.spef:
    try:
        with open(spef_in) as file:
            spef = file.read()
    except OSError as error:
        fail(f"cannot read {spef_in}: {error}")
    index_of = {name: f"*{index}" for index, name in re.findall(r"^\*(\d+) (\S+)$", spef, re.M)}

    # find the clock net's D_NET
    net_token = index_of.get(source_net, source_net)
    found = re.search(rf"^\*D_NET {re.escape(net_token)} .*?^\*END\n", spef, re.M | re.S)
    if not found:
        fail(f"{spef_in} has no D_NET for {source_net}")
    body = found.group(0)

    if "/" in args.pin:
        # chain input replaces the pin
        instance, pin = args.pin.split("/")
        old_node = f"{index_of.get(instance, instance)}:{pin}"
        body, count = re.subn(rf"(?<=\s){re.escape(old_node)}(?=\s)", f"{chain[0]}:A", body)
        body = re.sub(rf"^\*I {chain[0]}:A I \*D \S+$", f"*I {chain[0]}:A I *D {args.cell}", body, flags=re.M)
        load_cell = re.search(rf"^ (\S+) {re.escape(instance)} \(", text, re.M).group(1)
        added = [new_net(late_net, f"{chain[-1]}:X", f"{instance}:{pin}", load_cell)]
    else:
        # The old net keeps its wire, now driven by the chain's output, and
        # the port drives the chain's input.
        old_node = source_net
        body, count = re.subn(rf"(?<=\s){re.escape(old_node)}(?=\s)", f"{chain[-1]}:X", body)
        body = re.sub(rf"^\*P {chain[-1]}:X I$", f"*I {chain[-1]}:X O *D {args.cell}", body, flags=re.M)
        if net_token == source_net:
            body = body.replace(f"*D_NET {source_net} ", f"*D_NET {late_net} ", 1)
        added = [new_net(source_net, source_net, f"{chain[0]}:A", args.cell)]
    if count == 0:
        fail(f"{spef_in} has no node {old_node} on {source_net}")
    for name, net_in, net_out in zip(links, chain, chain[1:]):
        added.append(new_net(name, f"{net_in}:X", f"{net_out}:A", args.cell))
    spef = spef[:found.start()] + body + spef[found.end():] + "\n" + "".join(added)

    # rename the old net
    if "/" not in args.pin and net_token != source_net:
        spef, renamed = re.subn(rf"^{re.escape(net_token)} {re.escape(source_net)}$", f"{net_token} {late_net}",
                                spef, count=1, flags=re.M)
        if renamed != 1:
            fail(f"cannot rename {source_net} in the name map of {spef_in}")

    with open(spef_out, "w") as file:
        file.write(spef)
    print(f"late clock: {count} nodes of {source_net} renamed, {len(added)} nets added, wrote {spef_out}")
