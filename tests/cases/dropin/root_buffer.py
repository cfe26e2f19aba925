import re
import sys

# A kit buffer between a clock port and the first net of its tree, in a copy of the netlist.
source, copy, port, cell = sys.argv[1:5]
net = f"dropin_{port}_root"
with open(source) as handle:
    text = handle.read()

declaration = f"\n input {port};\n"
if declaration not in text:
    sys.exit(f"{source} declares no input {port}")
loads = re.findall(rf"\.\w+\({re.escape(port)}\)", text)
if not loads:
    sys.exit(f"nothing in {source} reads {port}")
text = re.sub(rf"(\.\w+)\({re.escape(port)}\)", rf"\1({net})", text)
text = text.replace(declaration, f"{declaration} wire {net};\n", 1)
end = text.rindex("endmodule")
text = text[:end] + f" {cell} dropin_{port}_root_buffer (.A({port}),\n    .X({net}));\n" + text[end:]

with open(copy, "w") as handle:
    handle.write(text)
print(f"{copy}: {cell} between {port} and its {len(loads)} loads")
