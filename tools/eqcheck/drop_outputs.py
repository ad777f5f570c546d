"""Copy a gate netlist with some output ports of its top module turned into inner wires."""
import re
import sys


def drop_outputs(text, top, names):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_outputs: module {top} not found")
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():head_end].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    body = text[head_end:end]
    for name in names:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\g<1>" + name + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: {name} is not declared once as an output of {top}")
    return text[:start.end()] + kept + body + text[end:]


if __name__ == "__main__":
    source, target, top, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, top, names))
