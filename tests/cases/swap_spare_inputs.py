import re
import sys

# a copy of a netlist in which two flip-flops trade their data inputs
netlist_path, output_path, first, second = sys.argv[1:5]
text = open(netlist_path).read()


def data_net(instance):
    cell = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"{instance} is not in {netlist_path}")
    return cell.group(0), re.search(r"\.D\(([^()]*)\)", cell.group(1)).group(1)


first_cell, first_data = data_net(first)
second_cell, second_data = data_net(second)
text = text.replace(first_cell, first_cell.replace(f".D({first_data})", f".D({second_data})"))
text = text.replace(second_cell, second_cell.replace(f".D({second_data})", f".D({first_data})"))
open(output_path, "w").write(text)
