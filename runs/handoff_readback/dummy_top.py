import re
import sys

# A top named chip with the block's ports, each wired to a port of the same name.
netlist, output = sys.argv[1:3]
declarations = []
with open(netlist) as source:
    for line in source:
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif declarations and re.match(r"\s*(wire|sg13g2_|RM_)", line):
            break

names = [name for _, _, name in declarations]
with open(output, "w") as top:
    top.write("module chip (%s);\n" % ", ".join(names))
    for direction, width, name in declarations:
        top.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
    top.write("  nr3d u_block (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in names))
    top.write("endmodule\n")
print("%d ports" % len(names))
