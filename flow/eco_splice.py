"""Put the routed nets of the router's session into the patched layout's DEF."""

import sys


def net_entries(text):
    """Split a DEF's NETS section into its entries, by name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = "".join(current)
            order.append(name)
            current = []
    return start, end, body, entries, order


def main():
    patched_path, routed_path, names_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(names_path) if line.strip()]
    start, end, body, entries, order = net_entries(patched)
    routed_entries = net_entries(routed)[3]
    for name in names:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        key = def_name if def_name in entries else name
        if key not in entries or key not in routed_entries:
            sys.exit(f"eco_splice: net {name} is missing from a DEF")
        if "ROUTED" not in routed_entries[key]:
            sys.exit(f"eco_splice: net {name} has no route")
        entries[key] = routed_entries[key]
        print(f"eco_splice: {name} routed")
    header = patched[:patched.index("\n", start + 1) + 1]
    tail = patched[end + 1:]
    with open(out_path, "w") as out:
        out.write(header + "".join(entries[name] for name in order) + tail)

if __name__ == "__main__":
    main()
