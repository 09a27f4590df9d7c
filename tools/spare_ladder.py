import os
import re
import shutil
import sys

# the synthesis stages of the revision's RTL, with each BLOCKED register's row naming the spare flip-flop that
# holds it in the routed netlist, so that the equivalence checker's search finds the pairs
spares_path, netlist_path, stages_path, output_path = sys.argv[1:5]
function = re.compile(r"BLOCKED (\d+) register(, inverted)?$")

registers = {}
with open(spares_path) as spares:
    header = spares.readline().rstrip("\n").split("\t")
    for line in spares:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        match = function.match(row["function"])
        if match:
            registers[f"u_regs.g_count[{match.group(1)}].g_counter.status"] = (row["instance"], match.group(2) is not None)
if not registers:
    sys.exit(f"no BLOCKED register in {spares_path}")

netlist = open(netlist_path).read()

# plain copies, since the checker refuses links
shutil.rmtree(output_path, ignore_errors=True)
os.makedirs(output_path)
for name in os.listdir(stages_path):
    if name != "ladder.txt":
        shutil.copyfile(os.path.join(stages_path, name), os.path.join(output_path, name))

paired = 0
with open(os.path.join(stages_path, "ladder.txt")) as ladder, open(os.path.join(output_path, "ladder.txt"), "w") as output:
    for line in ladder:
        fields = line.rstrip("\n").split("\t")
        if fields[0] in registers and len(fields) > 4 and fields[1] == "kept":
            instance, inverted = registers[fields[0]]
            cell = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", netlist, re.S)
            if not cell:
                sys.exit(f"{instance} is not in {netlist_path}")
            outputs = [pin for pin, net in re.findall(r"\.(QN?)\(([^()]*)\)", cell.group(1)) if net.strip()]
            if len(outputs) != 1:
                sys.exit(f"{instance} drives {len(outputs)} outputs")

            # QN shows the complement of what the flip-flop holds
            polarity = "inverted" if inverted != (outputs[0] == "QN") else "same"
            fields[2:5] = [instance, outputs[0], polarity]
            line = "\t".join(fields) + "\n"
            paired += 1
        output.write(line)

if paired != len(registers):
    sys.exit(f"{paired} of {len(registers)} BLOCKED registers found in the ladder of {stages_path}")
print(f"spare ladder: {paired} BLOCKED registers paired with their spare flip-flops")
