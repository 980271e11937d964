import re
import sys


def drop(text, module, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(module), text)
    if not start:
        raise SystemExit(f"module {module} not found")
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end())
    head = text[start.end():head_end]
    names = [name.strip() for name in head.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{module} has no port {' '.join(missing)}")
    head = ",".join(f" {name}" for name in names if name not in ports)
    body = text[head_end:end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            raise SystemExit(f"no single output declaration of {port} in {module}")
    return text[:start.end()] + head + body + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("usage: drop_outputs.py MODULE PORT.. < netlist.v > copy.v")
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1], sys.argv[2:]))
